# Streams the final DEF to GDS with the kit's own cell layouts.
# Run with klayout -zz -r, and -rd for def_file, lefs, cell_gds, layer_map, top and output.

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.macro_layout_files = cell_gds.split()
# Every cell takes its layout from the kit's GDS, never its LEF abstract.
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
chip = layout.cell(top)
if chip is None:
    raise RuntimeError(f"no top cell {top} in {def_file}")

# CELL LAYOUTS
# A placed cell that found no layout in the kit's GDS comes out empty.
used = {layout.cell(index).name for index in chip.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    raise RuntimeError(f"{len(empty)} cells without a layout: {', '.join(empty[:10])}")
print(f"{top}: {len(used)} cells, all with their kit layout")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
