# Fill for the layers named in -rd layers, inside the seal ring, written as
# plain shapes on the filler datatype of a top cell of the design's name.
# Run with klayout -zz -r, and -rd for input, top, layers and output. Each
# layer is a run of its own, so the layers can be filled side by side.
import pya

FILLER = 22
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 5.0
CELL_MARGIN = 1.5  # um around cells for front-end fill, above AFil.d and GFil.e

# Layer, GDS number, square width and height, pitch in x and y, offset in y
# and space to the layer's own shapes, in um. Metal1 bars sit on the row
# grid (3.78 um) between the rails of the filler cells. Metal5 squares are
# smaller, since Metal5 also fills over the macros and must stay under its
# global 60% (M5.k). The space to wires
# stays above the 0.42 um of MFil.c. TopMetal squares are exactly 5 um,
# the least filler width (TMxFil.a), so TM2.bR, which starts above 5 um,
# never applies to them. Activ squares and GatPoly bars share one
# pattern, 1.1 um apart (GFil.d), and go only where no cell stands.
PATTERNS = {
    "Metal1": (8, 1.2, 2.44, 1.7, 3.78, 0.67, 0.45),
    "Metal2": (10, 2.4, 2.4, 3.0, 3.0, 0.0, 0.6),
    "Metal3": (30, 2.4, 2.4, 3.0, 3.0, 0.0, 0.6),
    "Metal4": (50, 2.4, 2.4, 3.0, 3.0, 0.0, 0.6),
    "Metal5": (67, 2.0, 2.0, 3.0, 3.0, 0.0, 0.6),
    "TopMetal1": (126, 5.0, 5.0, 8.0, 8.0, 0.0, 3.0),
    "TopMetal2": (134, 5.0, 5.0, 8.0, 8.0, 0.0, 3.0),
    "Activ": (1, 3.4, 3.4, 7.6, 5.0, 0.0, None),
    "GatPoly": (5, 1.4, 3.4, 7.6, 5.0, 0.0, None),
}
GATPOLY_SHIFT = 4.5  # um from the Activ square to the GatPoly bar
SMALL_SIDE = 1.0  # um, metal squares for the room left between the pattern's
SMALL_PITCH = 1.6
FILL_SPACE = 0.5  # um between a small square and the pattern, above MxFil.b
FILLER_SPACE = 0.42  # um, MxFil.b
MANUFACTURING_GRID = 0.005  # um

source = pya.Layout()
source.read(input)
chip = source.cell(top)
if chip is None:
    raise RuntimeError(f"no top cell {top} in {input}")
dbu = source.dbu


def um(value):
    return int(round(value / dbu))


# INSIDE THE SEAL RING
seal = pya.Region(chip.begin_shapes_rec(source.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("no seal ring on layer 39/0 to fill inside")
inside = inside.sized(-um(SEAL_MARGIN))

# Cell outlines keep front-end fill out of every cell, and metal fill out of
# the macros and the pad ring, which bring their own metal. The pad ring
# carries Metal3 to TopMetal1 over about 80% of its area but hardly any
# Metal2, so Metal2 fill goes over it, clear of its shapes, or Metal2 stays
# under its 35% (M2.j). The macros have no Metal5 of their own, and without
# fill between the grid's straps over them the 800 um windows in the middle
# of the die stay under 25% (M5Fil.h).
outlines = pya.Region()
macros = pya.Region()
pad_ring = pya.Region()
for instance in chip.each_inst():
    name = source.cell(instance.cell_index).name
    if name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pad_ring.insert(instance.bbox())
outlines.merge()
macros.merge()
pad_ring.merge()

store = pya.DeepShapeStore()
store.threads = 1

result = pya.Layout()
result.dbu = dbu
result_top = result.create_cell(top)

for name in layers.split(","):
    number, width, height, pitch_x, pitch_y, offset_y, space = PATTERNS[name]

    # ROOM
    if space is None:
        room = inside - outlines.sized(um(CELL_MARGIN))
    else:
        shapes = pya.Region(chip.begin_shapes_rec(source.layer(number, 0)), store)
        shapes += pya.Region(chip.begin_shapes_rec(source.layer(number, 2)), store)
        keep_out = shapes.sized(um(space))
        keep_out.flatten()
        blocks = {"Metal2": macros, "Metal5": pad_ring}.get(name, macros + pad_ring)
        room = inside - blocks.sized(um(space)) - keep_out

    # SQUARES
    # fill_region puts a square wherever it lies wholly inside the room, on
    # one grid for the whole die, so neighbouring squares keep their pitch.
    x0 = GATPOLY_SHIFT if name == "GatPoly" else 0.0
    square = result.create_cell(f"fill_{name}")
    square.shapes(result.layer(number, FILLER)).insert(pya.Box(um(x0), um(offset_y), um(x0 + width), um(offset_y + height)))
    footprint = pya.Box(um(x0), um(offset_y), um(x0 + width), um(offset_y + height))
    rest = pya.Region()
    # The small squares keep the filler space (MxFil.b, 0.42 um) to the pattern.
    margin = max(um(pitch_x - width) // 2, um(FILL_SPACE))
    # fill_region puts the footprint's corner on the grid, so the GatPoly
    # bars take their shift from the grid's origin.
    result_top.fill_region(room, square.cell_index(), footprint, pya.Vector(um(pitch_x), 0),
                           pya.Vector(0, um(pitch_y)), pya.Point(um(x0), 0), rest, pya.Vector(margin, margin), None,
                           pya.Box())
    count = sum(instance.cell_inst.size() for instance in result_top.each_inst() if instance.cell_index == square.cell_index())

    # Small squares then take the narrow room that the pattern leaves,
    # between wires above all.
    if space is not None and number not in (126, 134):
        small = result.create_cell(f"fill_{name}_small")
        small_box = pya.Box(0, 0, um(SMALL_SIDE), um(SMALL_SIDE))
        small.shapes(result.layer(number, FILLER)).insert(small_box)
        result_top.fill_region(rest, small.cell_index(), small_box, pya.Vector(um(SMALL_PITCH), 0),
                               pya.Vector(0, um(SMALL_PITCH)), None, None, pya.Vector(), None, pya.Box())

        # Each piece of the room gets a grid of its own, so squares of two
        # pieces can meet closer than the filler space across a thin wire's
        # keep-out. One square of each such pair is dropped. A piece cut by a
        # bond pad's diagonal edge starts off the manufacturing grid, so every
        # square is moved onto it, by 2.5 nm at most.
        squares = pya.Region()
        grid = um(MANUFACTURING_GRID)
        for instance in list(result_top.each_inst()):
            if instance.cell_index == small.cell_index():
                for index in instance.cell_inst.each_trans():
                    corner = index.disp
                    snapped = pya.Vector(round(corner.x / grid) * grid, round(corner.y / grid) * grid)
                    squares.insert(small_box.moved(snapped))
                instance.delete()
        dropped = 0
        while True:
            close = squares.space_check(um(FILLER_SPACE))
            if close.is_empty():
                break
            offenders = squares.interacting(close.second_edges())
            dropped += offenders.count()
            squares -= offenders
        result.delete_cell(small.cell_index())
        result_top.shapes(result.layer(number, FILLER)).insert(squares)
        count += squares.count()
        print(f"{name} small squares: {squares.count()}, {dropped} dropped for the filler space", flush=True)
    written = pya.Region(result_top.begin_shapes_rec(result.layer(number, FILLER)))
    off_grid = written.grid_check(um(MANUFACTURING_GRID), um(MANUFACTURING_GRID))
    if not off_grid.is_empty():
        raise RuntimeError(f"{name} fill: {off_grid.count()} vertices off the {MANUFACTURING_GRID} um grid")
    print(f"{name} fill: {count} shapes", flush=True)

result_top.flatten(True)
save = pya.SaveLayoutOptions()
save.write_context_info = False
result.write(output, save)
