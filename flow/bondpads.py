# Places the kit's bond pad against the outer edge of every pad cell.
# Run with klayout -n sg13g2 -zz -r, and -rd for input, def_file, pad_lef, top, diameter, output and centres.

import re
import pya

kit_library = pya.Library.library_by_name("SG13_dev")
if kit_library is None:
    raise RuntimeError("the kit's device library SG13_dev is not loaded")

layout = pya.Layout()
layout.read(input)
chip = layout.cell(top)
if chip is None:
    raise RuntimeError(f"no top cell {top} in {input}")

# PAD NAMES
# The GDS keeps no instance names, so each pad is named by its DEF corner.
pad_names = {}
with open(def_file) as design:
    for line in design:
        found = re.match(r"\s*- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            pad_names[(int(found.group(3)), int(found.group(4)))] = found.group(1)
units = 1000

# Outlines of the pad cells as their LEF gives them, which the DEF places.
outlines = {}
with open(pad_lef) as abstracts:
    macro = None
    for line in abstracts:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro is not None:
            outlines[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))

# BOND PAD CELL
# One static copy of the PCell under the name the kit's own generator gives it.
size = float(diameter)
declaration = kit_library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(kit_library, declaration.id(), {"diameter": f"{size}u", "shape": "octagon"})
bond_pad = layout.cell(layout.convert_cell_to_static(variant))
bond_pad.name = f"bondpad_{size:g}x{size:g}"
layout.delete_cell(variant)

# EXIT METAL
# The pad opening keeps the kit's recommended distance to the pad cell's guard
# ring and its metal leaves the opening by the recommended exit length, so the
# bond pad stands that far off the pad cell and a strip as wide as the
# octagon's flat side joins them on every metal of the pad.
exit_length = 7.0
overlap = 1.5
exit_layers = [(30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
exit_strips = []
for layer_number, datatype in exit_layers:
    layer = layout.layer(layer_number, datatype)
    shapes = pya.Region(bond_pad.begin_shapes_rec(layer))
    if shapes.is_empty():
        raise RuntimeError(f"the bond pad has no shape on {layer_number}/{datatype}")
    top_edge = max(shapes.edges(), key=lambda edge: min(edge.p1.y, edge.p2.y))
    half_width = abs(top_edge.p2.x - top_edge.p1.x) * layout.dbu / 2.0
    strip_bottom = top_edge.p1.y * layout.dbu
    exit_strips.append((layer, pya.DBox(-half_width, strip_bottom, half_width, strip_bottom + exit_length + overlap)))

# PLACEMENT
# The pad cell's signal or supply strip runs along its local bottom edge, which
# faces the die edge; the bond pad sits just below it on the cell's centre line.
pad_cells = [cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_IOPad")]
placed = []
for pad_cell in pad_cells:
    width = outlines[pad_cell.name].width()
    local = pya.DTrans(pya.DVector(width / 2.0, -size / 2.0 - exit_length))
    for instance in chip.each_inst():
        if instance.cell_index != pad_cell.cell_index():
            continue
        corner = (instance.dcplx_trans * outlines[pad_cell.name]).p1
        name = pad_names.pop((round(corner.x * units), round(corner.y * units)), None)
        if name is None:
            raise RuntimeError(f"pad cell {pad_cell.name} at {corner} is not in {def_file}")
        placement = instance.dcplx_trans * local
        chip.insert(pya.DCellInstArray(bond_pad.cell_index(), placement))
        for layer, strip in exit_strips:
            chip.shapes(layer).insert(strip.transformed(placement))
        centre = placement * pya.DPoint(0, 0)
        placed.append((name, centre.x, centre.y))

if len(placed) == 0:
    raise RuntimeError("no pad cells found")
if pad_names:
    raise RuntimeError(f"pads of {def_file} missing from the GDS: {', '.join(sorted(pad_names.values()))}")

# Bond pads must stay clear of each other and of the die's seal ring.
die = chip.dbbox()
pitch = min(
    max(abs(a[1] - b[1]), abs(a[2] - b[2]))
    for index, a in enumerate(placed) for b in placed[index + 1:]
)
if pitch < size:
    raise RuntimeError(f"bond pads overlap: closest centres {pitch:.2f} um apart")
edge_room = min(min(x - die.left, die.right - x, y - die.bottom, die.top - y) for _, x, y in placed) - size / 2.0
print(f"{top}: {len(placed)} bond pads of {size:g} um, closest centres {pitch:.2f} um, {edge_room:.2f} um to the die edge")

with open(centres, "w") as table:
    table.write("pad,x_um,y_um\n")
    for name, x, y in sorted(placed, key=lambda entry: (entry[2], entry[1])):
        table.write(f"{name},{x:.3f},{y:.3f}\n")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
