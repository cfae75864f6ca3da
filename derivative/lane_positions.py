"""Bands of a placed DEF in which the cells of each unit land.

The macro rows divide the core into bands. A cell whose centre lies within a
row's height counts beside that row. Synthesis names only registers and
instantiated cells, so only those count. An expectation fails unless most of
the unit's cells lie in its band.
"""
import argparse
import collections
import re
import sys

ROW_HEIGHT = 3.78
BAND_NAMES = ["south band", "channel S", "middle band", "channel N", "north band"]
DEFAULT_UNITS = [f"g_lane[{lane}].u_fit_lane" for lane in range(4)]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master is not None:
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"no cell sizes in {' '.join(paths)}")
    return sizes


def read_def(path):
    units = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components.append((name, match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not components:
        sys.exit(f"{path}: no units or no placed components")
    return [(name, master, x / units, y / units) for name, master, x, y in components]


def read_rows(path):
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"] and "DO" in words and "STEP" in words:
                count = int(words[words.index("DO") + 1])
                step = float(words[words.index("STEP") + 1])
                rows.append((float(words[3]) / units, float(words[4]) / units, count * step / units))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def macro_rows(components, sizes):
    rows = collections.defaultdict(list)
    for name, master, x, y in components:
        if master.startswith("RM_"):
            rows[y].append((name.split("/")[1], y + sizes[master][1]))
    if not rows:
        sys.exit("no macros in the DEF")
    return [(bottom, max(top for _, top in members), "/".join(sorted(unit for unit, _ in members)))
            for bottom, members in sorted(rows.items())]


def band_of(y, rows, names):
    for index, (bottom, top, label) in enumerate(rows):
        if y < bottom:
            return names[index]
        if y <= top:
            return f"beside {label}"
    return names[len(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unit", action="append")
    parser.add_argument("--expect", action="append", default=[], help="UNIT=BAND")
    parser.add_argument("--densities", action="store_true", help="cell area over row area in each band")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_def(args.def_file)
    missing = sorted({master for _, master, _, _ in components} - sizes.keys())
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")
    rows = macro_rows(components, sizes)
    names = BAND_NAMES if len(rows) == 4 else [f"band {index}" for index in range(len(rows) + 1)]

    if args.densities:
        row_height = ROW_HEIGHT
        row_area = collections.Counter()
        for x, y, length in read_rows(args.def_file):
            row_area[band_of(y + row_height / 2, rows, names)] += length * row_height
        cell_area = collections.Counter()
        for name, master, x, y in components:
            if master.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "sg13g2_fill")):
                continue
            width, height = sizes[master]
            cell_area[band_of(y + height / 2, rows, names)] += width * height
        for band in names + [f"beside {label}" for _, _, label in rows]:
            if row_area[band] > 0:
                print(f"density {band}: {cell_area[band]:.0f} um2 of cells in {row_area[band]:.0f} um2 of rows, "
                      f"{100 * cell_area[band] / row_area[band]:.1f}%")

    units = args.unit or DEFAULT_UNITS
    counts = {unit: collections.Counter() for unit in units}
    centres = {unit: [0.0, 0.0] for unit in units}
    for name, master, x, y in components:
        parts = name.split("/")
        if len(parts) < 3 or parts[0] != "u_core" or parts[1] not in counts:
            continue
        width, height = sizes[master]
        counts[parts[1]][band_of(y + height / 2, rows, names)] += 1
        centres[parts[1]][0] += x + width / 2
        centres[parts[1]][1] += y + height / 2

    print("macro rows (um): " + ", ".join(f"{label} {bottom:.2f} to {top:.2f}" for bottom, top, label in rows))
    failed = False
    for unit in units:
        total = sum(counts[unit].values())
        if total == 0:
            print(f"{unit}: no cells in {args.def_file}")
            failed = True
            continue
        x, y = (value / total for value in centres[unit])
        shares = ", ".join(f"{band} {count}" for band, count in counts[unit].most_common())
        print(f"{unit}: {total} cells, centre ({x:.0f}, {y:.0f}) um; {shares}")

    for expectation in args.expect:
        unit, _, band = expectation.partition("=")
        if unit not in counts or band not in names:
            sys.exit(f"bad expectation {expectation!r}: units {units}, bands {names}")
        total = sum(counts[unit].values())
        if total == 0 or counts[unit][band] * 2 <= total:
            print(f"FAIL {unit}: {counts[unit][band]} of {total} cells in {band}")
            failed = True
        else:
            print(f"ok   {unit}: {counts[unit][band]} of {total} cells in {band}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
