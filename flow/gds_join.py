# Adds the fill of every layer to the top cell of the sealed layout.
# Run with klayout -zz -r, and -rd for input, parts, top and output.
import pya

layout = pya.Layout()
layout.read(input)
if layout.cell(top) is None:
    raise RuntimeError(f"no top cell {top} in {input}")

# Cells of one name are joined on reading, so the fill shapes land in the
# design's top cell itself.
for part in parts.split():
    layout.read(part)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"{len(layout.top_cells())} top cells after adding the fill")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
