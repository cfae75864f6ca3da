#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UTILIZATION_LIMIT = 0.52
CHAIN_COUNT = 4
CHAIN_SPREAD = 0.05
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SYNC_FIRST_STAGE = re.compile(r"/meta\$")
EDGES = ["S", "E", "N", "W"]


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        properties = False
        for raw in Path(path).read_text().splitlines():
            tokens = raw.replace(";", " ; ").split()
            if not tokens:
                continue
            if tokens[0] == "PROPERTYDEFINITIONS" or properties:
                properties = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if tokens[0] == "SITE" and master is None and len(tokens) == 2:
                site = tokens[1]
            elif site and tokens[0] == "SIZE":
                sites[site] = (float(tokens[1]), float(tokens[3]))
            elif site and tokens[0] == "END" and tokens[1:2] == [site]:
                site = None
            elif tokens[0] == "MACRO":
                master = {"name": tokens[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[tokens[1]] = master
            elif master is None:
                continue
            elif tokens[0] == "CLASS" and pin is None:
                master["class"] = " ".join(t for t in tokens[1:] if t != ";")
            elif tokens[0] == "SIZE" and pin is None:
                master["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][tokens[1]] = pin
            elif pin is not None and tokens[0] == "DIRECTION":
                pin["direction"] = tokens[1]
            elif pin is not None and tokens[0] == "USE":
                pin["use"] = tokens[1]
            elif pin is not None and tokens[0] == "RECT":
                pin["rects"].append(tuple(float(t) for t in tokens[1:5]))
            elif tokens[0] == "END" and len(tokens) > 1:
                if pin is not None and tokens[1] in master["pins"]:
                    pin = None
                elif tokens[1] == master["name"]:
                    master = None
    return masters, sites


# DEF
def statements(lines):
    text = " ".join(lines)
    for part in text.split(";"):
        tokens = part.split()
        if tokens:
            yield tokens


def read_def(path):
    design = {"rows": [], "components": {}, "blockages": [], "nets": {}, "pins": {}}
    section = None
    body = []
    for line in Path(path).open():
        stripped = line.strip()
        if section is None:
            tokens = stripped.rstrip(";").split()
            if not tokens:
                continue
            if tokens[0] == "UNITS":
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(t) for t in tokens if t.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif tokens[0] == "ROW":
                design["rows"].append({"site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]),
                                       "count_x": int(tokens[7]), "count_y": int(tokens[9]),
                                       "step_x": int(tokens[11]), "step_y": int(tokens[12])})
            elif tokens[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "PINS"):
                section = tokens[0]
                body = []
            continue
        if stripped.startswith("END " + section):
            parse_section(design, section, body)
            section = None
            continue
        body.append(stripped)
    return design


def parse_section(design, section, body):
    for tokens in statements(body):
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            component = {"master": tokens[2], "status": None, "x": 0, "y": 0, "orient": "N"}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    component["status"] = token
                    component["x"] = int(tokens[index + 2])
                    component["y"] = int(tokens[index + 3])
                    component["orient"] = tokens[index + 5]
            design["components"][plain(tokens[1])] = component
        elif section == "BLOCKAGES":
            if "PLACEMENT" in tokens and "RECT" in tokens:
                numbers = [int(t) for t in tokens if t.lstrip("-").isdigit()]
                design["blockages"].append({"soft": "SOFT" in tokens, "rect": tuple(numbers[:4])})
        elif section == "PINS":
            design["pins"][tokens[1]] = tokens
        elif section == "NETS":
            name = plain(tokens[1])
            connections = []
            layers = set()
            index = 2
            routed = False
            while index < len(tokens):
                if tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routed = True
                if not routed and tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    connections.append((plain(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                    continue
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layers.add(tokens[index + 1])
                index += 1
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            design["nets"][name] = {"connections": connections, "layers": layers, "use": use}


# SETTINGS
def read_settings(path, level_settings):
    script = f"""
foreach {{name value}} {{PDK_ROOT /opt/pdk MACROS {{}}}} {{
  if {{![info exists ::env($name)]}} {{ set ::env($name) $value }}
}}
if {{[catch {{source {{{Path(path).resolve()}}}}} message]}} {{
  puts stderr $message
  exit 1
}}
foreach name {{utilization_target signal_layers clock_layers macro_halo_x macro_halo_y north_band_min}} {{
  puts "$name [set $name]"
}}
foreach row $macro_rows {{
  lassign $row band names facing
  puts "row $band $facing [join $names ,]"
}}
"""
    environment = dict(os.environ, FLOW_SETTINGS=level_settings)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {"rows": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[0] == "row":
            settings["rows"].append({"band": float(fields[1]), "facing": fields[2], "names": fields[3].split(",")})
        else:
            settings[fields[0]] = " ".join(fields[1:])
    return settings


def layer_range(text, allowed):
    match = re.fullmatch(r"(\w+)-(\w+)", text.strip())
    if not match or match.group(1) not in allowed or match.group(2) not in allowed:
        return None
    return allowed[allowed.index(match.group(1)):allowed.index(match.group(2)) + 1]


# DOCUMENTS
def read_pad_table(path):
    pads = []
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+([NESW])\s+(\S+)\s+(sg13g2_\w+)\s+(.+?)\s*", line)
        if match:
            pads.append({"number": int(match.group(1)), "edge": match.group(2), "name": match.group(3),
                         "cell": match.group(4), "use": match.group(5)})
    return pads


def read_plan_facing(path):
    facing = {}
    for line in Path(path).read_text().splitlines():
        match = re.search(r"pins (up|down)", line)
        if match:
            for name in re.findall(r"\bu_(?:ref|hist)_\w+", line):
                facing[name] = match.group(1)
    return facing


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# GEOMETRY
def oriented_box(component, master, dbu):
    width = round(master["size"][0] * dbu)
    height = round(master["size"][1] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(master):
    bottom = top = 0
    height = master["size"][1]
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK") or not pin["rects"]:
            continue
        y = sum((r[1] + r[3]) / 2 for r in pin["rects"]) / len(pin["rects"])
        if y < height / 2:
            bottom += 1
        else:
            top += 1
    return "down" if bottom > top else "up"


# NETLIST TRACING
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, data in design["nets"].items():
            for connection in data["connections"]:
                self.net_of[connection] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "INPUT"
        master = self.masters.get(self.master(instance))
        return master["pins"][pin]["direction"] if master and pin in master["pins"] else ""

    def is_repeater(self, instance):
        return instance != "PIN" and re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_", self.master(instance)) is not None

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
            if instance == "PIN":
                continue
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def source(self, instance, pin):
        """Follows an input pin back through buffers and inverters to its real driver."""
        inversions = 0
        net = self.net_of.get((instance, pin))
        while net is not None:
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return net, driver, inversions
            if self.master(driver[0]).startswith("sg13g2_inv_"):
                inversions += 1
            net = self.net_of.get((driver[0], "A"))
        return None, None, inversions

    def loads(self, net):
        """Every load of a net behind buffers and inverters, with its parity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design["nets"].get(current, {"connections": []})["connections"]:
                if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                    continue
                if self.is_repeater(instance):
                    output = "Y" if self.master(instance).startswith("sg13g2_inv_") else "X"
                    following = self.net_of.get((instance, output))
                    if following is not None:
                        pending.append((following, inversions + (output == "Y")))
                else:
                    found.append((instance, pin, inversions))
        return found


def read_chain_description(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"in": fields[3], "out": fields[5], "length": int(fields[7]), "flops": []})
        else:
            chains[int(fields[0])]["flops"].append(fields[2])
    return chains


def pad_instance(port):
    return "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", port)


def check_chains(check, design, masters, description_path):
    netlist = Netlist(design, masters)
    components = design["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    scan_en = netlist.net_of.get(("u_pad_scan_en", "p2c"))

    # scan enable
    wrong_enable = []
    for flop in scan_flops:
        net, driver, inversions = netlist.source(flop, "SCE")
        if net != scan_en or inversions % 2:
            wrong_enable.append(flop)
    check.result("scan enable", scan_en is not None and not wrong_enable,
                 f"{len(scan_flops) - len(wrong_enable)} of {len(scan_flops)} scan flops take SCE from scan_en"
                 + (f", not {wrong_enable[:3]}" if wrong_enable else ""))

    # chains from the heads
    traced = []
    problems = []
    for k in range(CHAIN_COUNT):
        head = pad_instance(f"lnk_d[{4 * k}]")
        tail_pad = pad_instance(f"res_d[{k}]")
        chain = []
        net = netlist.net_of.get((head, "p2c"))
        while net is not None:
            scan_loads = [(i, p, v) for i, p, v in netlist.loads(net)
                          if (i in scan_flops and p == "SCD") or (p == "A1" and i.startswith("u_scan_out_") and components[i]["master"].startswith("sg13g2_mux2"))]
            flop_loads = [load for load in scan_loads if load[1] == "SCD"]
            if len(scan_loads) != 1 or scan_loads[0][2] % 2:
                if len(scan_loads) == 0:
                    problems.append(f"chain {k} stops after {len(chain)} flops")
                elif len(scan_loads) > 1:
                    problems.append(f"chain {k} forks after {len(chain)} flops into {[l[0] for l in scan_loads[:3]]}")
                else:
                    problems.append(f"chain {k} inverts after {len(chain)} flops")
                break
            instance, pin, _ = scan_loads[0]
            if pin == "A1":
                out_net, out_driver, inversions = netlist.source(tail_pad, "c2p")
                select, _, select_inversions = netlist.source(instance, "S")
                if out_driver is None or out_driver[0] != instance or inversions % 2:
                    problems.append(f"chain {k} ends on mux {instance}, which does not drive {tail_pad}")
                elif select != scan_en or select_inversions % 2:
                    problems.append(f"chain {k} tail mux {instance} is not selected by scan_en")
                traced.append(chain)
                break
            if instance in chain or any(instance in other for other in traced):
                problems.append(f"chain {k} loops at {instance}")
                break
            chain.append(instance)
            net = netlist.net_of.get((instance, "Q"))
        else:
            problems.append(f"chain {k} has no net at its head or after {len(chain)} flops")
        if len(traced) != k + 1:
            traced.append(chain)
    check.result("chain ends", not problems,
                 "heads on lnk_d[0], lnk_d[4], lnk_d[8], lnk_d[12], tails through scan_en muxes to res_d[0..3]"
                 if not problems else "; ".join(problems))

    lengths = [len(chain) for chain in traced]
    in_chains = set().union(*traced) if traced else set()
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 1.0
    check.result("chain lengths", spread <= CHAIN_SPREAD and len(lengths) == CHAIN_COUNT,
                 f"{lengths}, spread {100 * spread:.2f}% (limit {100 * CHAIN_SPREAD:.0f}%)")
    missing = scan_flops - in_chains
    check.result("every scan flop in a chain", not missing,
                 f"{len(in_chains)} of {len(scan_flops)}" + (f", missing {sorted(missing)[:3]}" if missing else ""))

    # synchronizers
    sync_problems = []
    for k, chain in enumerate(traced):
        for position, flop in enumerate(chain):
            if not SYNC_FIRST_STAGE.search(flop):
                continue
            if position == 0:
                sync_problems.append(f"chain {k} opens on {flop}")
            if position == len(chain) - 1:
                sync_problems.append(f"chain {k} ends on {flop}")
            elif netlist.source(chain[position + 1], "D")[0] != netlist.net_of.get((flop, "Q")):
                sync_problems.append(f"chain {k}: {flop} is followed by {chain[position + 1]}, not its second stage")
    stages = sum(1 for flop in in_chains if SYNC_FIRST_STAGE.search(flop))
    check.result("synchronizer stages", not sync_problems,
                 f"{stages} first stages, each followed by its own second stage" if not sync_problems
                 else "; ".join(sync_problems[:5]))

    # description
    if description_path:
        described = read_chain_description(description_path)
        differences = []
        if len(described) != len(traced):
            differences.append(f"{len(described)} chains described, {len(traced)} traced")
        for k, (chain, listed) in enumerate(zip(traced, described)):
            if listed["in"] != f"lnk_d[{4 * k}]" or listed["out"] != f"res_d[{k}]":
                differences.append(f"chain {k} described as {listed['in']} to {listed['out']}")
            if listed["length"] != len(listed["flops"]):
                differences.append(f"chain {k} header length {listed['length']} against {len(listed['flops'])} flops")
            for position, (flop, name) in enumerate(zip(chain, listed["flops"])):
                if flop != name:
                    differences.append(f"chain {k} position {position}: {name} described, {flop} in the layout")
                    break
            if len(chain) != len(listed["flops"]):
                differences.append(f"chain {k}: {len(listed['flops'])} described, {len(chain)} in the layout")
        check.result("chain description", not differences,
                     f"{description_path} matches the layout" if not differences else "; ".join(differences[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", default="")
    parser.add_argument("--pads", default="doc/pads.rst")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--chains")
    parser.add_argument("--limits", default="signoff/pgtrv_chip.limits.toml")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    check = Check()
    settings = read_settings(arguments.settings, arguments.level_settings)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = arguments.lef or [str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"),
                             str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                             str(kit / "sg13g2_io/lef/sg13g2_io.lef")] + sorted(str(p) for p in (kit / "sg13g2_sram/lef").glob("*.lef"))
    masters, sites = read_lef(lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"no LEF for {unknown[:5]}")

    # DIE AND CORE
    x0, y0, x1, y1 = design["die"]
    check.result("square die", x1 - x0 == y1 - y0, f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um")
    rows = design["rows"]
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count_x"] * round(sites[r["site"]][0] * dbu) for r in rows),
            max(r["y"] + round(sites[r["site"]][1] * dbu) for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # UTILIZATION
    cell_area = macro_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"].startswith("CORE") and not master["class"].startswith("CORE SPACER"):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["utilization_target"])
    check.result("utilization", utilization <= UTILIZATION_LIMIT and target <= UTILIZATION_LIMIT,
                 f"{100 * utilization:.1f}% of a {(core[2] - core[0]) / dbu:.2f} um core "
                 f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), flow target {100 * target:.0f}%, "
                 f"limit {100 * UTILIZATION_LIMIT:.0f}%")

    # KEEP-OUTS
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    intrusions = []
    for name, component in macros.items():
        box = oriented_box(component, masters[component["master"]], dbu)
        keep_out = (box[0] - round(halo_x * dbu) + 1, box[1] - round(halo_y * dbu) + 1,
                    box[2] + round(halo_x * dbu) - 1, box[3] + round(halo_y * dbu) - 1)
        for row in rows:
            row_box = (row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"],
                       row["y"] + round(sites[row["site"]][1] * dbu))
            if overlaps(row_box, keep_out):
                intrusions.append(f"a row at y {row['y'] / dbu:.2f} enters the keep-out of {name}")
                break
        for other, cell in components.items():
            if cell["status"] and masters[cell["master"]]["class"].startswith("CORE"):
                if overlaps(oriented_box(cell, masters[cell["master"]], dbu), keep_out):
                    intrusions.append(f"{other} sits in the keep-out of {name}")
                    break
    check.result("macro keep-outs", halo_x > 0 and halo_y > 0 and len(macros) == 8 and not intrusions,
                 f"{len(macros)} macros, {halo_x:g} um beside and {halo_y:g} um along each, "
                 f"{sum(b['soft'] for b in design['blockages'])} soft blockages between row neighbours"
                 if not intrusions else "; ".join(intrusions[:4]))

    # BANDS
    # Each macro row stands on its band of the table, rounded up to whole rows.
    row_pitch = round(sites[rows[0]["site"]][1] * dbu)
    placed_rows = defaultdict(list)
    for name, component in macros.items():
        box = oriented_box(component, masters[component["master"]], dbu)
        placed_rows[box[1]].append((name.split("/")[1] if "/" in name else name, box[3]))
    below = core[1]
    heights = []
    mismatches = []
    placed = sorted(placed_rows.items())
    if len(placed) != len(settings["rows"]):
        mismatches.append(f"{len(placed)} macro rows placed, the band table has {len(settings['rows'])}")
    for (bottom, members), row in zip(placed, settings["rows"]):
        height = (bottom - below) / dbu
        heights.append(f"{height:.2f}")
        wanted = math.ceil(round(row["band"] * dbu) / row_pitch) * row_pitch / dbu
        if sorted(member for member, _ in members) != sorted(row["names"]) or abs(height - wanted) >= row_pitch / dbu:
            mismatches.append(f"{','.join(sorted(m for m, _ in members))} stands {height:.2f} um above the row below, "
                              f"the table gives {row['band']:g} um under {','.join(row['names'])}")
        below = max(top for _, top in members)
    north = (core[3] - below) / dbu
    heights.append(f"{north:.2f}")
    if north < float(settings["north_band_min"]):
        mismatches.append(f"north band of {north:.2f} um, the table's least is {settings['north_band_min']} um")
    check.result("bands", not mismatches,
                 f"bands from south to north {', '.join(heights)} um, as the table gives" if not mismatches
                 else "; ".join(mismatches[:4]))

    # MACRO ORIENTATION
    plan_facing = read_plan_facing(arguments.plan)
    settings_facing = {name: row["facing"] for row in settings["rows"] for name in row["names"]}
    problems = []
    for name, component in sorted(macros.items()):
        short = name.split("/")[1] if "/" in name else name
        side = pin_side(masters[component["master"]])
        orient = component["orient"]
        if orient not in ("N", "FS"):
            problems.append(f"{short} is {orient}, not R0 or MX")
            continue
        facing = side if orient == "N" else {"up": "down", "down": "up"}[side]
        wanted = plan_facing.get(short)
        if wanted is None:
            problems.append(f"the plan gives no pin side for {short}")
        elif facing != wanted:
            problems.append(f"{short} ({'R0' if orient == 'N' else 'MX'}) has its pins {facing}, the plan says {wanted}")
        if settings_facing.get(short) != wanted:
            problems.append(f"the flow settings face {short} {settings_facing.get(short)}, the plan {wanted}")
        box = oriented_box(component, masters[component["master"]], dbu)
        edge = box[3] if facing == "up" else box[1]
        gap = (core[3] - edge) if facing == "up" else (edge - core[1])
        for other, neighbour in macros.items():
            other_box = oriented_box(neighbour, masters[neighbour["master"]], dbu)
            if other != name and other_box[0] < box[2] and box[0] < other_box[2]:
                if facing == "up" and other_box[1] >= box[3]:
                    gap = min(gap, other_box[1] - box[3])
                if facing == "down" and other_box[3] <= box[1]:
                    gap = min(gap, box[1] - other_box[3])
        channel = min(row["band"] for row in settings["rows"][1:]) - 5.0
        if gap / dbu < channel:
            problems.append(f"{short} faces a channel of only {gap / dbu:.1f} um")
    check.result("macro orientation", len(macros) == 8 and not problems,
                 "R0 and MX only, every pin edge faces its channel as the plan gives" if not problems
                 else "; ".join(problems[:4]))

    # PADS
    table = read_pad_table(arguments.pads)
    placed = defaultdict(list)
    for name, component in components.items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        box = oriented_box(component, masters[component["master"]], dbu)
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance = {"S": center[1] - y0, "N": y1 - center[1], "W": center[0] - x0, "E": x1 - center[0]}
        edge = min(distance, key=distance.get)
        along = {"S": center[0], "E": center[1], "N": -center[0], "W": -center[1]}[edge]
        placed[edge].append((along, name, component["master"]))
    mismatches = []
    for edge in EDGES:
        ring = [entry[1:] for entry in sorted(placed[edge])]
        wanted = [pad for pad in table if pad["edge"] == edge]
        if len(ring) != len(wanted):
            mismatches.append(f"{edge} edge holds {len(ring)} pads, the table {len(wanted)}")
            continue
        for (instance, master), pad in zip(ring, wanted):
            signal = pad["use"] in ("input", "output")
            if master != pad["cell"] or (signal and instance != pad_instance(pad["name"])):
                mismatches.append(f"pad {pad['number']} ({pad['name']}, {edge}) is {instance} {master}")
    check.result("pad order", len(table) == 50 and not mismatches,
                 f"{len(table)} pads of {arguments.pads} in bond order on their edges"
                 if not mismatches else "; ".join(mismatches[:4]))

    # ROUTING LAYERS
    top_layer = tomllib.loads(Path(arguments.limits).read_text())["routing"]["top_layer"]
    signal_layers = METALS[:METALS.index(top_layer) + 1]
    signal_range = layer_range(settings["signal_layers"], signal_layers)
    clock_range = layer_range(settings["clock_layers"], signal_layers)
    stray = sorted({layer for net in design["nets"].values() if net["use"] not in ("POWER", "GROUND")
                    for layer in net["layers"] if layer not in signal_layers})
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    check.result("signal layers", signal_range is not None and clock_range is not None and not stray,
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, top layer {top_layer}, "
                 f"{routed} nets wired" + (f", wires on {stray}" if stray else ""))

    # SCAN CHAINS
    check_chains(check, design, masters, arguments.chains)

    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
