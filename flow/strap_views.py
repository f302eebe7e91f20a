"""Pictures of two supply pad straps in the GDS: TopMetal2 filled, TopMetal1
outlined, TopVia2 in black.

Run in KLayout:
    klayout -zz -r flow/strap_views.py -rd gds=6_final.gds -rd out=DIR
It writes DIR/strap_vdd_north0.png (u_pad_vdd_north0, three TopMetal2
fingers from the pad's vdd pin to the VDD ring) and DIR/strap_vss_north0.png
(u_pad_vss_north0, two fingers that drop from TopMetal2 to TopMetal1 under
the VDD ring and end on the VSS ring). The boxes are in um on the pass-18
floorplan, whose pads lie where flow/pad_ring.tcl puts them.
"""

import pya

VIEWS = {
    "strap_vdd_north0.png": (pya.DBox(990, 3110, 1106, 3230), 464, 480),
    "strap_vss_north0.png": (pya.DBox(2280, 3080, 2376, 3300), 240, 550),
}
LAYERS = [(126, 0, 0x3050C0, 1), (134, 0, 0xE08070, 0), (133, 0, 0x000000, 0)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)  # noqa: F821 (given by -rd)
view.max_hier()
view.clear_layers()
for layer, datatype, color, pattern in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
for name, (box, width, height) in VIEWS.items():
    view.zoom_box(box)
    view.save_image("%s/%s" % (out, name), width, height)  # noqa: F821 (given by -rd)
    print("strap_views: wrote %s/%s" % (out, name))  # noqa: F821
