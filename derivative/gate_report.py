"""Clock gates, gated flip-flops and freed area by unit, between two netlists.

A flip-flop is gated when its clock pin hangs on a clock gate's output.
Synthesis names a flip-flop with a hold path an enable flip-flop, so the hold
paths gone in a unit are its enable flip-flops before less those after.
Cells and area per unit are shared out as unit_area.py shares them.
"""
import argparse
import collections
import re
import sys

from unit_area import attribute, read_liberty, read_netlist

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = re.compile(r"\$_[A-Z]*DFFE_")


def figures(path, cells):
    instances = read_netlist(path, cells)
    fixed, reached = attribute(instances, cells)
    units = collections.defaultdict(lambda: collections.Counter())
    gated_clocks = set()
    for name, (master, pins) in instances.items():
        if master == GATE_CELL:
            gated_clocks.update(pins.get("GCLK", []))
    for name, (master, pins) in instances.items():
        if master.startswith(("RM_", "sg13g2_IOPad")):
            continue
        owners = [fixed[name]] if name in fixed else (sorted(reached[name]) or ["(no load)"])
        area = cells[master]["area"]
        for owner in owners:
            units[owner]["cells"] += 1.0 / len(owners)
            units[owner]["area"] += area / len(owners)
        unit = owners[0]
        if master == GATE_CELL:
            units[unit]["gates"] += 1
        if cells[master]["sequential"]:
            units[unit]["flops"] += 1
            clock = pins.get("CLK", [])
            gated = bool(clock) and clock[0] in gated_clocks
            if gated:
                units[unit]["gated"] += 1
            if ENABLED.search(name):
                units[unit]["enabled"] += 1
    if not any(entry["flops"] for entry in units.values()):
        sys.exit(f"{path}: no flip-flops")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    if GATE_CELL not in cells:
        sys.exit(f"no {GATE_CELL} in the libraries")
    before = figures(args.before, cells)
    after = figures(args.after, cells)
    if sum(entry["flops"] for entry in before.values()) != sum(entry["flops"] for entry in after.values()):
        sys.exit(f"{args.before} and {args.after} hold different numbers of flip-flops")
    freed = collections.Counter()
    for unit in set(before) | set(after):
        freed[unit] = before[unit]["enabled"] - after[unit]["enabled"]

    header = (f"{'unit':<26} {'flops':>6} {'gates':>6} {'gated':>6} {'holds gone':>10} "
              f"{'cells before':>12} {'cells after':>11} {'area before':>11} {'area after':>10} {'freed um2':>9}")
    print(header)
    totals = collections.Counter()
    for unit in sorted(set(before) | set(after), key=lambda name: -(before[name]["area"] - after[name]["area"])):
        b, a = before[unit], after[unit]
        if not (a["gates"] or a["gated"] or abs(b["area"] - a["area"]) > 500):
            continue
        print(f"{unit:<26} {a['flops']:>6} {a['gates']:>6} {a['gated']:>6} {freed[unit]:>10} "
              f"{b['cells']:>12.0f} {a['cells']:>11.0f} {b['area']:>11.0f} {a['area']:>10.0f} "
              f"{b['area'] - a['area']:>9.0f}")
    for side, table in (("before", before), ("after", after)):
        for key in ("cells", "area", "flops", "gates", "gated"):
            totals[f"{key}_{side}"] = sum(entry[key] for entry in table.values())
    flops = totals["flops_after"]
    print(f"{'all units':<26} {flops:>6} {totals['gates_after']:>6} {totals['gated_after']:>6} "
          f"{sum(freed.values()):>10} {totals['cells_before']:>12.0f} {totals['cells_after']:>11.0f} "
          f"{totals['area_before']:>11.0f} {totals['area_after']:>10.0f} "
          f"{totals['area_before'] - totals['area_after']:>9.0f}")
    print(f"gates before {totals['gates_before']}, gated flip-flops before {totals['gated_before']}, "
          f"after {totals['gated_after']} of {flops} ({100.0 * totals['gated_after'] / flops:.1f}%)")


if __name__ == "__main__":
    main()
