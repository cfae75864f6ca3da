#!/usr/bin/env python3
"""Write the spare cells of a placed DEF, one row a cell, for metal-only ECOs."""
import argparse
import csv
import re
import sys
from collections import defaultdict

FUNCTIONS = ("inv", "nand2", "nor2", "aoi22", "mux2", "buf")
SPARE_NAME = re.compile(r"^spare_([a-z_]+?)_(\d+)_(tie\d+|[a-z0-9]+)$")


def plain(name):
    return name.replace("\\", "")


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            break
        text.append(stripped)
    for part in " ".join(text).split(";"):
        tokens = part.split()
        if tokens and tokens[0] == "-":
            yield tokens


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.readlines()
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        sys.exit(f"spare_list: {args.def_file} has no UNITS DISTANCE MICRONS")

    # CELLS
    spares = {}
    for tokens in statements(lines, "COMPONENTS"):
        name = plain(tokens[1])
        match = SPARE_NAME.match(name)
        if not match:
            continue
        band, group, function = match.groups()
        spare = {"cell": tokens[2], "band": band, "group": int(group),
                 "function": "tie" if function.startswith("tie") else function,
                 "x": None, "y": None, "orient": None, "feeds": []}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                spare["x"] = int(tokens[index + 2])
                spare["y"] = int(tokens[index + 3])
                spare["orient"] = tokens[index + 5]
        spares[name] = spare
    if not spares:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")
    unplaced = sorted(name for name, spare in spares.items() if spare["x"] is None)
    if unplaced:
        sys.exit(f"spare_list: {len(unplaced)} spare cells are not placed, first {unplaced[:3]}")

    # TIE LOADS
    for tokens in statements(lines, "NETS"):
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
            pins.append(plain(tokens[index + 1]))
            index += 4
        ties = [pin for pin in pins if pin in spares and spares[pin]["function"] == "tie"]
        for tie in ties:
            spares[tie]["feeds"] = sorted({pin for pin in pins if pin != tie}, key=pins.index)

    # GROUPS
    groups = defaultdict(set)
    for spare in spares.values():
        groups[(spare["band"], spare["group"])].add(spare["function"])
    incomplete = []
    for (band, group), functions in sorted(groups.items()):
        missing = [function for function in FUNCTIONS if function not in functions]
        if "tie" not in functions:
            missing.append("tie")
        if missing:
            incomplete.append(f"spare_{band}_{group} lacks {' '.join(missing)}")
    if incomplete:
        sys.exit(f"spare_list: {len(incomplete)} incomplete groups: " + "; ".join(incomplete[:5]))

    # LIST
    # Bands run from south to north by their lowest spare.
    band_floor = defaultdict(lambda: float("inf"))
    for spare in spares.values():
        band_floor[spare["band"]] = min(band_floor[spare["band"]], spare["y"])
    order = sorted(spares, key=lambda name: (band_floor[spares[name]["band"]], spares[name]["band"],
                                             spares[name]["group"], spares[name]["x"]))
    with open(args.output, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["instance", "cell", "band", "group", "function", "x_um", "y_um", "orientation", "feeds"])
        for name in order:
            spare = spares[name]
            writer.writerow([name, spare["cell"], spare["band"], spare["group"], spare["function"],
                             f"{spare['x'] / units:.3f}", f"{spare['y'] / units:.3f}", spare["orient"],
                             " ".join(spare["feeds"])])
    print(f"spare_list: {len(spares)} spare cells in {len(groups)} groups, {len(band_floor)} bands, to {args.output}")


if __name__ == "__main__":
    main()
