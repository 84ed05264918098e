import os

import pya

width = 1200


# KLayout ends with exit code 0 on sys.exit, so every failure raises instead.
def fail(message):
    raise RuntimeError(f"layout_picture: {message}")


for name in ("gds", "png"):
    if name not in globals():
        fail(f"give -rd {name}=PATH")
if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
properties = os.path.join(os.environ.get("KLAYOUT_PATH", ""), "tech", "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties at {properties}; set KLAYOUT_PATH to the kit's libs.tech/klayout")

# LAYOUT
view = pya.LayoutView()
try:
    index = view.load_layout(gds, True)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
layout = view.cellview(index).layout()
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells, expected one")
top = tops[0]
if top.bbox().empty():
    fail(f"top cell {top.name} of {gds} is empty")

# VIEW
view.cellview(index).cell = top
view.load_layer_props(properties)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# Metal fill is hidden unless asked for, since it covers the notch and the margins and hides the floorplan.
show_fill = globals().get("fill", "0") == "1"
hidden = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.name.endswith(".filler") and not show_fill:
        node.visible = False
        hidden += 1
    iterator.next()
view.zoom_fit()

box = top.dbbox().enlarged(0.01 * top.dbbox().width(), 0.01 * top.dbbox().height())
height = round(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)
print(f"layout_picture: {top.name} {box.width():.1f} x {box.height():.1f} um to {png} ({width} x {height} px), "
      f"{hidden} fill layers hidden")
