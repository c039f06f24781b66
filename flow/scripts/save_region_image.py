# ============================================================================
# save_region_image.py : picture of a region of a GDS, top metals only
# ============================================================================
#
#   klayout -b -r save_region_image.py -rd gds=final.gds -rd out=region.png \
#       -rd box=x0,y0,x1,y1 [-rd size=900,400]
#
# Shows TopMetal1 (126/0), TopVia2 (133/0) and TopMetal2 (134/0) in the box
# (um), and hides every other layer.

import sys

import pya

for name in ("gds", "out", "box"):
    if name not in globals():
        print(f"ERROR  -rd {name}=... is missing")
        sys.exit(1)

x0, y0, x1, y1 = (float(value) for value in globals()["box"].split(","))
width, height = (int(value) for value in globals().get("size", "900,400").split(","))
shown = {(126, 0), (133, 0), (134, 0)}

view = pya.LayoutView()
view.load_layout(globals()["gds"], True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if (node.source_layer, node.source_datatype) not in shown:
        node.visible = False
    layers.next()
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(globals()["out"], width, height)
print(f"wrote {globals()['out']}")
