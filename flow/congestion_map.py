# Draws the global router's congestion report over the cells of a DEF.
# Run with klayout -zz -r, and -rd for def_file, lefs, report and image.
import re

import pya

SEVERITY = [  # least excess in tracks, layer, colour
    (1, 11, 0xffd000),
    (3, 12, 0xff7000),
    (6, 13, 0xff0000),
]

# CELLS
# Sizes come from the LEF macros, places from the DEF components; the vias
# of the power grid are left out.
sizes = {}
for path in lefs.split():
    with open(path) as text:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S):
            sizes[name] = (float(width), float(height))
with open(def_file) as text:
    content = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die_area = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", content).groups()]
components = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
placed = re.compile(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("congestion")
die, cells, blocks = (picture.layer(number, 0) for number in (1, 2, 3))
top.shapes(die).insert(pya.DBox(*die_area))
for master, x, y, orient in placed.findall(components):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    layer = blocks if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner")) else cells
    top.shapes(layer).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
layers = {number: picture.layer(number, 0) for _, number, _ in SEVERITY}
boxes = 0
with open(report) as text:
    for match in pattern.finditer(text.read()):
        excess = int(match.group(1))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        number = [entry for entry in SEVERITY if excess >= entry[0]][-1][1]
        top.shapes(layers[number]).insert(pya.DBox(x0, y0, x1, y1))
        boxes += 1
print(f"{boxes} gcell edges above the adjusted capacity drawn")

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
styles = [(1, 0x808080, 0x000000, 1), (2, 0x304a60, 0x304a60, 0), (3, 0xa0b0c0, 0x607080, 0)]
styles += [(number, colour, colour, 0) for _, number, colour in SEVERITY]
for number, frame, fill, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 2000)
