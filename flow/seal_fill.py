"""Seal ring and density fill for the streamed layout.

Run in KLayout with the kit's technology, for example:
    klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input=6_1_merged.gds -rd output=6_final.gds
"""

import re
import sys

import pya

DIE_LAYER = (189, 4)
EDGE_SEAL = (39, 0)
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
NO_METAL_FILL = (160, 0)
PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
MACROS = ("RM_IHPSG13",)

# fill patterns, in um
# Metal squares keep 0.5 um from other metal and from the pad ring and macro
# outlines (MFil.c 0.42), and at least 0.45 um from each other (MFil.b 0.42).
# Activ squares keep 2 um from every cell, so they clear the cells' GatPoly,
# Cont and well edges (AFil.c to AFil.i). GatPoly stripes lie across the
# Activ squares with the 0.18 um end cap (GFil.j) and keep at least 0.8 um
# apart (GFil.c). TopMetal takes the kit's own 5 x 10 pattern, 3.05 um apart
# (TM1Fil.b 3.0).
METAL_PATTERNS = [(4.2, 3.0), (1.9, 1.2), (1.45, 1.0)]
METAL_CLEARANCE = 0.5
FEOL_PITCH = 5.8
ACTIV_SIZE = 4.6
POLY_STRIPES = [(0.6, 1.6), (2.4, 3.4), (4.2, 5.2)]
POLY_END_CAP = 0.18
CELL_CLEARANCE = 2.0
TOP_PITCH = (8.05, 13.05)
TOP_SIZE = (5.0, 10.0)
TOP_CLEARANCE = 3.1

# fill tiles, in um
# The free area of a routed die is one polygon with a hole for every wire, and
# filling it whole takes hours, so the fill is placed tile by tile with every
# pitch box inside its tile. A tile is a whole number of 5.8, 4.2 and 1.45 um
# pitches, so only the 1.9 um squares lose places at its edges, where 1.45 um
# squares take them. TopMetal tiles are on the TopMetal pitch.
TILE = (243.6, 243.6)
TOP_TILE = (241.5, 234.9)


def arg(name):
    if name not in globals():
        sys.exit("seal_fill: -rd %s=... is required" % name)
    return globals()[name]


def um_box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def um(value):
    return round(value / dbu)


def top_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return pya.Region() if index is None else pya.Region(top.shapes(index))


def shapes_below(layer, datatype, window):
    """Shapes of a layer that touch the window, the macros and pad ring left out."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_touching(index, window)
    shapes.unselect_cells(opaque_cells)
    return pya.Region(shapes)


def tiles(width, height):
    """Tiles on a grid from the die origin that cover the fill area."""
    area = inside.bbox()
    step_x, step_y = um(width), um(height)
    first_x = origin.x + (area.left - origin.x) // step_x * step_x
    first_y = origin.y + (area.bottom - origin.y) // step_y * step_y
    for x in range(first_x, area.right, step_x):
        for y in range(first_y, area.top, step_y):
            yield pya.Box(x, y, x + step_x, y + step_y)


def fill_cell(name, shapes):
    cell = fill_layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(fill_layout.layer(layer, datatype)).insert(box)
    fill_cells.append(cell.cell_index())
    return cell.cell_index()


def fill(region, cell_index, pitch_x, pitch_y):
    """Places the fill cell wherever its pitch box fits, and returns what is left."""
    # fill_region spends most of its time on pieces that take no cell, so
    # only pieces whose bounding box holds a whole pitch box of the grid go to
    # it. A piece that takes no cell comes back as unfilled, not among the
    # remaining parts, so both are kept. The pieces never overlap, so what is
    # left is not merged again.
    step_x, step_y = um(pitch_x), um(pitch_y)
    fits = pya.Region()
    small = pya.Region()
    for piece in region.each_merged():
        box = piece.bbox()
        x = origin.x - (origin.x - box.left) // step_x * step_x
        y = origin.y - (origin.y - box.bottom) // step_y * step_y
        (fits if x + step_x <= box.right and y + step_y <= box.top else small).insert(piece)
    left = pya.Region()
    unfilled = pya.Region()
    placed.fill_region(fits, cell_index, um_box(0, 0, pitch_x, pitch_y), origin, left, pya.Vector(), unfilled)
    left += unfilled + small
    left.merged_semantics = False
    return left


def free_of(metal, blocked, tile, clearance, layer_name):
    """The tile inside the seal ring, less the blockages and the metal sized by the clearance."""
    # The boolean sweeps upwards and slows down over long vertical wires, so
    # it runs on the vertical layers turned on their side.
    turn = pya.Trans.M45 if layer_name in VERTICAL else pya.Trans.R0
    area = (inside & pya.Region(tile)) - blocked
    free = area.transformed(turn) - metal.transformed(turn).sized(um(clearance))
    return free.transformed(turn)


input_path = arg("input")
output_path = arg("output")

layout = pya.Layout()
layout.read(input_path)
dbu = layout.dbu
if len(layout.top_cells()) != 1:
    sys.exit("seal_fill: %d top cells in %s, 1 expected" % (len(layout.top_cells()), input_path))
top = layout.top_cell()

die_region = top_shapes(*DIE_LAYER)
die = die_region.bbox() if not die_region.is_empty() else top.bbox()
origin = pya.Point(die.left, die.bottom)
print("seal_fill: die %.2f x %.2f um" % (die.width() * dbu, die.height() * dbu))

# placed cells
# Fill never reaches into the macros' or the pad ring's own layout, so their
# shapes are not read, which keeps the SRAM arrays out of memory.
pads = pya.Region()
macros = pya.Region()
opaque_cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(PAD_RING):
        pads.insert(instance.bbox())
    elif name.startswith(MACROS):
        macros.insert(instance.bbox())
    else:
        continue
    if instance.cell_index not in opaque_cells:
        opaque_cells.append(instance.cell_index)
pads.merge()
macros.merge()

# seal ring
# The kit's PCell is drawn inside the die edge, less its own edge box.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("seal_fill: the kit's SG13_dev library is not loaded (klayout -n sg13g2)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": "%gu" % width, "l": "%gu" % height})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
print("seal_fill: seal ring %.2f x %.2f um inside a %.2f um edge box" % (width, height, edge_box))

# Fill stays inside the seal ring's inner edge.
edge_seal = pya.Region(layout.cell(seal).begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = edge_seal.holes()
if inside.is_empty():
    sys.exit("seal_fill: the seal ring has no inner edge on layer %d/%d" % EDGE_SEAL)
inside -= edge_seal.sized(um(CELL_CLEARANCE))

# The fill is placed in a layout of its own and copied in at the end,
# because every instance added to the input makes the next window query
# update its whole hierarchy.
fill_layout = pya.Layout()
fill_layout.dbu = dbu
placed = fill_layout.create_cell("FILL")
fill_cells = []

# Activ and GatPoly, outside every cell of the input
margin = (FEOL_PITCH - ACTIV_SIZE) / 2
shapes = [((1, 22), um_box(margin, margin, margin + ACTIV_SIZE, margin + ACTIV_SIZE))]
for y0, y1 in POLY_STRIPES:
    shapes.append(((5, 22), um_box(margin - POLY_END_CAP, y0, margin + ACTIV_SIZE + POLY_END_CAP, y1)))
feol_cell = fill_cell("FILL_ACTIV_POLY", shapes)
feol_drawn = pya.Region()
for layer, datatype in [(1, 0), (1, 22), (5, 0), (5, 22)]:
    feol_drawn += top_shapes(layer, datatype)
feol_drawn = feol_drawn.sized(um(CELL_CLEARANCE))
for tile in tiles(*TILE):
    window = tile.enlarged(um(CELL_CLEARANCE) + 1, um(CELL_CLEARANCE) + 1)
    cells = pya.Region()
    for instance in top.each_touching_inst(window):
        if instance.cell_index != seal:
            cells.insert(instance.bbox())
    feol_free = (inside & pya.Region(tile)) - cells.sized(um(CELL_CLEARANCE)) - feol_drawn
    fill(feol_free, feol_cell, FEOL_PITCH, FEOL_PITCH)
print("seal_fill: Activ and GatPoly filled")

# Metal1 to Metal5, big squares first and small ones in what is left
# The SRAMs' own metal reaches Metal4, so only Metal5 is filled over them.
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    layer = METALS[name]
    squares = []
    for pitch, size in METAL_PATTERNS:
        margin = (pitch - size) / 2
        square = fill_cell("FILL_%s_%g" % (name.upper(), size),
                           [((layer, 22), um_box(margin, margin, margin + size, margin + size))])
        squares.append((square, pitch))
    blocked = pads if name == "Metal5" else pads + macros
    blocked = blocked.sized(um(METAL_CLEARANCE)) + top_shapes(layer, 23) + top_shapes(*NO_METAL_FILL)
    for tile in tiles(*TILE):
        window = tile.enlarged(um(METAL_CLEARANCE) + 1, um(METAL_CLEARANCE) + 1)
        metal = shapes_below(layer, 0, window) + shapes_below(layer, 2, window) + shapes_below(layer, 22, window)
        free = free_of(metal, blocked, tile, METAL_CLEARANCE, name)
        for square, pitch in squares:
            free = fill(free, square, pitch, pitch)
    print("seal_fill: %s filled" % name)

# TopMetal1 and TopMetal2, around the grid and away from the pads
for name in ["TopMetal1", "TopMetal2"]:
    layer = METALS[name]
    margin_x = (TOP_PITCH[0] - TOP_SIZE[0]) / 2
    margin_y = (TOP_PITCH[1] - TOP_SIZE[1]) / 2
    block = fill_cell("FILL_%s" % name.upper(),
                      [((layer, 22), um_box(margin_x, margin_y, margin_x + TOP_SIZE[0], margin_y + TOP_SIZE[1]))])
    blocked = pads.sized(um(TOP_CLEARANCE)) + top_shapes(layer, 23) + top_shapes(*NO_METAL_FILL)
    for tile in tiles(*TOP_TILE):
        window = tile.enlarged(um(TOP_CLEARANCE) + 1, um(TOP_CLEARANCE) + 1)
        metal = shapes_below(layer, 0, window) + shapes_below(layer, 2, window) + shapes_below(layer, 22, window)
        free = free_of(metal, blocked, tile, TOP_CLEARANCE, name)
        fill(free, block, TOP_PITCH[0], TOP_PITCH[1])
    print("seal_fill: %s filled" % name)

# fill cells that found no place
for cell_index in fill_cells:
    if fill_layout.cell(cell_index).parent_cells() == 0:
        fill_layout.delete_cell(cell_index)
top.copy_tree(placed)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
print("seal_fill: wrote %s" % output_path)
