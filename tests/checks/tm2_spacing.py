#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
DATATYPES = (0, 22)  # drawing and fill
WIDE = 5.0  # um, lines wider than this
SPACE = 5.0  # um, TM2.bR
RUN = 50.0  # um of parallel run
NEAR = 20.0  # um, window for the closest wide run when nothing fails

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report")
args = parser.parse_args()

# READ TOPMETAL2 ONLY
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for index, datatype in enumerate(DATATYPES):
    options.layer_map.map(db.LayerInfo(TOPMETAL2, datatype), index, db.LayerInfo(TOPMETAL2, 0))
options.create_other_layers = False
layout = db.Layout()
layout.read(args.gds, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL tm2 spacing: no top cell {args.top} in {args.gds}")
layer = layout.find_layer(db.LayerInfo(TOPMETAL2, 0))
if layer is None:
    sys.exit(f"FAIL tm2 spacing: no TopMetal2 shapes in {args.gds}")
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    sys.exit(f"FAIL tm2 spacing: no TopMetal2 shapes in {args.gds}")

# WIDE PARTS
# An opening by half the width keeps the parts of each line that are wider
# than the limit. A line of exactly 5 um closes to nothing, which matches
# the rule's "wider than".
half = units(WIDE / 2)
wide = metal.sized(-half).sized(half) & metal


# PARALLEL RUNS
# Projection pairs come from all of TopMetal2, so a wide line is measured to
# narrow neighbours as well. A pair counts when the wide part along either
# of its edges is longer than the run limit.
def wide_runs(distance):
    pairs = metal.space_check(units(distance), False, db.Metrics.Projection, None, units(RUN) + 1)
    found = []
    for pair in pairs.each():
        wide_length = 0
        for edge in (pair.first, pair.second):
            clipped = db.Edges([edge]) & wide
            wide_length = max(wide_length, clipped.length())
        if wide_length > units(RUN):
            found.append((pair.distance() * dbu, wide_length * dbu, pair))
    found.sort(key=lambda item: item[0])
    return found


def describe(item):
    space, length, pair = item
    box = pair.bbox()
    return (f"{space:.3f} um apart over {length:.1f} um of wide line, "
            f"box ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f})")


violations = wide_runs(SPACE)
lines = [f"TopMetal2 polygons {metal.count()}, wide parts {wide.count()}"]
if violations:
    lines.append(f"FAIL tm2 spacing: {len(violations)} wide runs closer than {SPACE} um, worst {describe(violations[0])}")
    for item in violations[:20]:
        lines.append(f"  {describe(item)}")
else:
    near = wide_runs(NEAR)
    closest = describe(near[0]) if near else f"none within {NEAR} um"
    lines.append(f"PASS tm2 spacing: 0 wide runs closer than {SPACE} um, closest {closest}")

text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as report:
        report.write(text + "\n")
sys.exit(1 if violations else 0)
