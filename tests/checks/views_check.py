#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
SUPPLY_NETS = ["VDD", "VSS", "IOVDD", "IOVSS"]
CLOCKS = ["clk", "lnk_clk", "ring_clk"]
GENERATED_CLOCKS = ["res_clk"]

# Ports with a budget in doc/interface.rst and the clock it is timed against
CAPTURED = {r"lnk_d\[\d+\]": "lnk_clk", "lnk_frame": "lnk_clk", "lnk_rf": "lnk_clk", "ring_in": "ring_clk"}
LAUNCHED = {r"res_d\[\d+\]": "clk", "res_frame": "clk", "res_clk": "clk", "ring_out": "ring_clk"}

# Bond pad: 70 um octagon 7 um off the pad cell's outer edge
BOND_PAD_OFFSET = 7.0 + 35.0
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
TOLERANCE = 0.005


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    design = {"pins": {}, "pads": {}, "components": {}, "nets": set()}
    section = None
    pin = None
    statement = ""
    with open(path) as lines:
        for raw in lines:
            words = raw.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (numbers[2] - numbers[0]) / design["units"]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement += " " + raw.strip()
            if not raw.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            tokens = text.split()
            if section == "PINS" and tokens[0] == "-":
                pin = plain(tokens[1])
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design["pins"][pin] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": layer.group(1) if layer else None,
                    "box": pin_box(layer, placed, design["units"]) if layer and placed else None,
                }
            elif section == "COMPONENTS" and tokens[0] == "-":
                name, master = plain(tokens[1]), tokens[2]
                design["components"][name] = master
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if master.startswith("sg13g2_IOPad") and placed:
                    design["pads"][name] = (
                        int(placed.group(1)) / design["units"],
                        int(placed.group(2)) / design["units"],
                        placed.group(3),
                    )
            elif section == "NETS" and tokens[0] == "-":
                connections = len(re.findall(r"\( \S+ \S+ \)", text))
                if connections >= 2:
                    design["nets"].add(plain(tokens[1]))
    return design


def pin_box(layer, placed, units):
    x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
    x, y = int(placed.group(1)), int(placed.group(2))
    orientation = placed.group(3)
    corners = {
        "N": [(x1, y1), (x2, y2)],
        "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(y1, -x1), (y2, -x2)],
        "W": [(-y1, x1), (-y2, x2)],
        "FN": [(-x1, y1), (-x2, y2)],
        "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)],
        "FW": [(-y1, -x1), (-y2, -x2)],
    }[orientation]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


# LEF
def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
    return macro


# LIBERTY
def read_liberty(path):
    text = Path(path).read_text()
    library = re.search(r"^library \((\w+)\)", text, re.M)
    cell = re.search(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M)
    pins = {}
    supplies = set(re.findall(r"pg_pin\(\"?(\w+)\"?\)", text))
    for match in re.finditer(r"(?<!pg_)pin\(\"([^\"]+)\"\) \{(.*?)\n    \}", text, re.S):
        body = match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r"related_pin : \"([^\"]+)\";", arc.group(1))
            kind = re.search(r"timing_type : (\w+);", arc.group(1))
            values = re.findall(r"-?\d+\.\d+(?:e-?\d+)?", " ".join(re.findall(r"values\(([^;]*)\);", arc.group(1))))
            arcs.append({
                "related": related.group(1) if related else None,
                "type": kind.group(1) if kind else None,
                "worst": max((float(value) for value in values), default=None),
            })
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return {
        "library": library.group(1) if library else None,
        "cell": cell.group(1) if cell else None,
        "pins": pins,
        "supplies": supplies,
    }


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module (\w+)\s*\((.*?)\);", text, re.M | re.S)
    if module is None:
        return None
    body = text[module.end():]
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?([\w\\\[\]$./]+)\s*;", body, re.M):
        widths[plain(match.group(5))] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
    ports = set()
    for name, bounds in widths.items():
        if bounds is None:
            ports.add(name)
        else:
            low, high = min(bounds), max(bounds)
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = master
    return {"name": module.group(1), "ports": ports, "instances": instances}


# SPEF
def read_spef(path):
    design = None
    names = {}
    nets = set()
    in_map = False
    with open(path) as lines:
        for raw in lines:
            if raw.startswith("*DESIGN "):
                design = raw.split()[1].strip('"')
            elif raw.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and raw.startswith("*") and not raw.startswith("*NAME_MAP"):
                words = raw.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    in_map = False
            if raw.startswith("*D_NET "):
                token = raw.split()[1]
                nets.add(names.get(token, plain(token)))
    return {"design": design, "nets": nets}


def read_pad_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\d+)\s+([SENW])\s+(\S+)\s+(sg13g2_\w+)\s", line)
        if match:
            rows.append(match.groups())
    return rows


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the final layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pads-doc", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    def needed(path):
        if not path.is_file():
            check(f"file {path.name}", False, "missing")
            return False
        return True

    design = read_def(args.def_file)
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    check("def signal pins", len(signal_pins) == 34, f"{len(signal_pins)} signal pins in the final DEF")

    # LEF
    lef_path = views / "pgtrv_chip.lef"
    if needed(lef_path):
        lef = read_lef(lef_path)
        size = lef.get("size", (0.0, 0.0))
        check("lef name", lef.get("name") == "pgtrv_chip", f"macro {lef.get('name')}")
        check("lef size", all(abs(side - design["die"]) < TOLERANCE for side in size),
              f"{size[0]:.3f} x {size[1]:.3f} um against a die of {design['die']:.3f} um")
        lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
        missing = sorted(set(signal_pins) - set(lef_signals))
        extra = sorted(set(lef_signals) - set(signal_pins))
        check("lef pins", not missing and not extra, f"missing {missing[:5]}, extra {extra[:5]}")
        moved = []
        for name in sorted(set(signal_pins) & set(lef_signals)):
            pin = signal_pins[name]
            if pin["direction"] != lef_signals[name]["direction"]:
                moved.append(f"{name} direction {lef_signals[name]['direction']}")
            shapes = [(layer, rect) for layer, rect in lef_signals[name]["rects"]]
            if pin["box"] is None or not any(
                layer == pin["layer"] and all(abs(a - b) < TOLERANCE for a, b in zip(rect, pin["box"]))
                for layer, rect in shapes
            ):
                moved.append(f"{name} shape")
        check("lef pin shapes", not moved, f"{len(moved)} differ from the DEF: {moved[:5]}")
        supplies = {name.split("_")[0] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        check("lef supply pins", supplies == set(SUPPLY_NETS), f"supply nets {sorted(supplies)}")

    # LIBERTY
    worst_output = {}
    for corner in CORNERS:
        lib_path = views / f"pgtrv_chip_{corner}.lib"
        if not needed(lib_path):
            continue
        liberty = read_liberty(lib_path)
        check(f"lib {corner} names", liberty["library"] == f"pgtrv_chip_{corner}" and liberty["cell"] == "pgtrv_chip",
              f"library {liberty['library']}, cell {liberty['cell']}")
        missing = sorted(set(signal_pins) - set(liberty["pins"]))
        extra = sorted(set(liberty["pins"]) - set(signal_pins))
        check(f"lib {corner} pins", not missing and not extra, f"missing {missing[:5]}, extra {extra[:5]}")
        wrong = [name for name, pin in liberty["pins"].items()
                 if name in signal_pins and pin["direction"].upper() != signal_pins[name]["direction"]]
        check(f"lib {corner} directions", not wrong, f"{len(wrong)} differ from the DEF: {wrong[:5]}")
        unarced = []
        for name, pin in liberty["pins"].items():
            for pattern, clock in CAPTURED.items():
                if re.fullmatch(pattern, name):
                    kinds = {arc["type"] for arc in pin["arcs"] if arc["related"] == clock}
                    if not {"setup_rising", "hold_rising"} <= kinds:
                        unarced.append(f"{name} to {clock}")
            for pattern, clock in LAUNCHED.items():
                if re.fullmatch(pattern, name):
                    delays = [arc["worst"] for arc in pin["arcs"]
                              if arc["related"] == clock and arc["type"] == "rising_edge" and arc["worst"] is not None]
                    if not delays:
                        unarced.append(f"{name} from {clock}")
                    else:
                        worst_output.setdefault(name, {})[corner] = max(delays)
        supply_nets = {name.split("_")[0] for name in liberty["supplies"]}
        check(f"lib {corner} supply pins", supply_nets == set(SUPPLY_NETS), f"supply nets {sorted(supply_nets)}")
        check(f"lib {corner} arcs", not unarced, f"{len(unarced)} ports without their arcs: {unarced[:5]}")

    # Output delays must fall from the slow to the fast corner.
    unordered = [name for name, delays in worst_output.items()
                 if len(delays) == 3 and not delays["slow"] > delays["typ"] > delays["fast"]]
    complete = [name for name, delays in worst_output.items() if len(delays) == 3]
    check("lib corner order", complete and not unordered,
          f"{len(complete)} outputs in all corners, {len(unordered)} out of order: {unordered[:5]}")

    # NETLIST
    netlist_path = views / "pgtrv_chip.final.v"
    netlist = read_netlist(netlist_path) if needed(netlist_path) else None
    if netlist_path.is_file():
        check("netlist module", netlist is not None and netlist["name"] == "pgtrv_chip",
              f"top module {netlist['name'] if netlist else None}")
    if netlist:
        missing = sorted(set(signal_pins) - netlist["ports"])
        extra = sorted(netlist["ports"] - set(design["pins"]))
        check("netlist ports", not missing and not extra, f"missing {missing[:5]}, extra {extra[:5]}")
        unplaced = [name for name, master in netlist["instances"].items()
                    if design["components"].get(name) != master]
        check("netlist instances", netlist["instances"] and not unplaced,
              f"{len(netlist['instances'])} instances, {len(unplaced)} not in the DEF with that cell: {unplaced[:5]}")

    # SPEF
    spef_path = views / "pgtrv_chip.spef"
    if needed(spef_path):
        spef = read_spef(spef_path)
        check("spef design", spef["design"] == "pgtrv_chip", f"design {spef['design']}")
        missing = sorted(design["nets"] - spef["nets"])
        check("spef nets", not missing,
              f"{len(spef['nets'])} nets, {len(missing)} routed DEF nets without parasitics: {missing[:5]}")

    # SDC
    sdc_path = views / "pgtrv_chip.func.sdc"
    if needed(sdc_path):
        sdc = sdc_path.read_text()
        clocks = set(re.findall(r"create_clock -name (\w+)", sdc))
        generated = set(re.findall(r"create_generated_clock -name (\w+)", sdc))
        check("sdc clocks", set(CLOCKS) <= clocks and set(GENERATED_CLOCKS) <= generated,
              f"clocks {sorted(clocks)}, generated {sorted(generated)}")
        named = set()
        for group in re.findall(r"get_ports \{([^}]*)\}", sdc):
            named.update(plain(name) for name in group.split())
        unknown = sorted(name for name in named if not any(re.fullmatch(re.escape(name).replace(r"\*", ".*"), pin)
                                                           for pin in design["pins"]))
        check("sdc ports", named and not unknown, f"{len(named)} port names, {len(unknown)} match no pin: {unknown[:5]}")

    # BOND PADS
    bond_path = views / "bondpads.csv"
    if needed(bond_path):
        with open(bond_path) as table:
            rows = {row["pad"]: (float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(table)}
        missing = sorted(set(design["pads"]) - set(rows))
        extra = sorted(set(rows) - set(design["pads"]))
        check("bond pad names", len(rows) == 50 and not missing and not extra,
              f"{len(rows)} bond pads, missing {missing[:5]}, extra {extra[:5]}")
        off = []
        die = design["die"]
        for name, (x, y) in rows.items():
            if name not in design["pads"]:
                continue
            pad_x, pad_y, orientation = design["pads"][name]
            upright = orientation in ("N", "S", "FN", "FS")
            width, height = (PAD_WIDTH, PAD_DEPTH) if upright else (PAD_DEPTH, PAD_WIDTH)
            sides = {
                "south": (pad_y - y, x - (pad_x + width / 2.0), pad_y),
                "north": (y - (pad_y + height), x - (pad_x + width / 2.0), die - pad_y - height),
                "west": (pad_x - x, y - (pad_y + height / 2.0), pad_x),
                "east": (x - (pad_x + width), y - (pad_y + height / 2.0), die - pad_x - width),
            }
            # The pad's outer edge is the side nearest the die edge.
            outward, sideways, _ = min(sides.values(), key=lambda side: side[2])
            if abs(outward - BOND_PAD_OFFSET) > TOLERANCE or abs(sideways) > TOLERANCE:
                off.append(f"{name} at {x:.3f} {y:.3f}")
        check("bond pad places", not off, f"{len(off)} not centred {BOND_PAD_OFFSET:g} um outside their pad cell "
              f"on its centre line: {off[:5]}")

    # PAD LIST
    pad_list_path = views / "padlist.csv"
    if needed(pad_list_path) and needed(bond_path):
        with open(pad_list_path) as table:
            pad_list = list(csv.DictReader(table))
        listed = [(row["pad"], row["edge"], row["name"], row["cell"]) for row in pad_list]
        documented = read_pad_table(args.pads_doc)
        check("pad list order", listed == documented,
              f"{len(listed)} pads listed, {len(documented)} in the pads note, first difference "
              f"{next((pair for pair in zip(listed, documented) if pair[0] != pair[1]), None)}")
        with open(bond_path) as table:
            centres = {row["pad"]: (row["x_um"], row["y_um"]) for row in csv.DictReader(table)}
        moved = [row["instance"] for row in pad_list
                 if centres.get(row["instance"]) != (row["bond_x_um"], row["bond_y_um"])]
        check("pad list bond pads", len(pad_list) == 50 and not moved,
              f"{len(moved)} rows differ from the bond pad centres: {moved[:5]}")

    # CONSTRAINTS BY MODE
    for mode in ("func", "shift", "bist"):
        copy = views / "constraints" / f"pgtrv_chip.{mode}.sdc"
        if needed(copy):
            source = Path(args.constraints) / f"pgtrv_chip.{mode}.sdc"
            check(f"sdc {mode} copy", copy.read_bytes() == source.read_bytes(), f"{copy} against {source}")
    common = views / "constraints" / "pgtrv_chip.sdc"
    if needed(common):
        check("sdc common copy", common.read_bytes() == (Path(args.constraints) / "pgtrv_chip.sdc").read_bytes(),
              f"{common}")

    lines = [f"{'PASS' if ok else 'FAIL'}  {name}: {detail}" for name, ok, detail in results]
    failed = sum(1 for _, ok, _ in results if not ok)
    lines.append(f"views: {len(results) - failed} passed, {failed} failed")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
