"""Checks that a streamed chip GDS carries the seal ring and fill.

    klayout -b -r flow/handoff/check_gds.py -rd gds=6_final.gds
"""

import sys

import pya

EDGE_SEAL = (39, 0)
FILLED = {
    "Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
    "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22),
}


def fill_shapes(layer):
    """Shapes of a layer in the whole chip that come from the FILL_* cells."""
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        if iterator.cell().name.startswith("FILL_"):
            count += 1
        iterator.next()
    return count


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print("check_gds: %d top cells in %s" % (len(tops), gds))
    sys.exit(1)
top = tops[0]
failed = False

seal = layout.cell("sealring")
edge_seal = layout.find_layer(*EDGE_SEAL)
seal_shapes = 0
if seal is not None and edge_seal is not None and top.cell_index() in seal.each_parent_cell():
    seal_shapes = seal.shapes(edge_seal).size()
print("check_gds: top cell %s, seal ring with %d EdgeSeal shapes" % (top.name, seal_shapes))
if seal_shapes == 0:
    failed = True

for name, layer in FILLED.items():
    count = fill_shapes(layer)
    print("check_gds: %-9s fill, %d shapes" % (name, count))
    if count == 0:
        failed = True

sys.exit(1 if failed else 0)
