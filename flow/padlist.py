#!/usr/bin/env python3
"""Write the pad list in bond order from the final DEF and the bond pad centres."""
import argparse
import csv
import re

PAD_CELL = re.compile(r"^\s*- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
PAD_NET = re.compile(r"^\s*- (\S+) \( PIN \S+ \) \( (\S+) pad \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bondpads", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pads = {}
    ports = {}
    units = None
    die = None
    section = None
    with open(args.def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = PAD_CELL.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    pads[name] = {"cell": cell, "x": int(x), "y": int(y), "orient": orient}
            elif section in ("NETS", "SPECIALNETS"):
                match = PAD_NET.match(line)
                if match:
                    ports[match.group(2)] = match.group(1)
    if units is None or die is None or len(pads) != 50:
        raise SystemExit(f"padlist: read {len(pads)} pad cells, units {units}, die {die}")

    with open(args.bondpads) as source:
        centres = {row["pad"]: row for row in csv.DictReader(source)}
    missing = [name for name in pads if name not in centres]
    if missing:
        raise SystemExit(f"padlist: no bond pad for {missing[:5]}")

    # EDGES
    # A bond pad lies outside its pad cell, so the die edge nearest to it is
    # the pad's edge. Bond order runs counter-clockwise from the west end of
    # the south edge.
    width, height = die[0] / units, die[1] / units
    order = []
    for name, row in centres.items():
        x, y = float(row["x_um"]), float(row["y_um"])
        gaps = {"S": y, "E": width - x, "N": height - y, "W": x}
        edge = min(gaps, key=gaps.get)
        place = {"S": x, "E": y, "N": width - x, "W": height - y}[edge]
        order.append(("SENW".index(edge), place, edge, name))
    order.sort()

    with open(args.output, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["pad", "edge", "name", "instance", "cell", "bond_x_um", "bond_y_um"])
        for number, (_, _, edge, name) in enumerate(order, start=1):
            cell = pads[name]["cell"]
            if name in ports:
                port = ports[name]
            else:
                port = cell.replace("sg13g2_IOPad", "").upper()
            writer.writerow([number, edge, port, name, cell, centres[name]["x_um"], centres[name]["y_um"]])


if __name__ == "__main__":
    main()
