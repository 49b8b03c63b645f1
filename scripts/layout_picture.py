"""Picture of a final GDS for the run records, showing the listed GDS layers in KLayout's default colours.
usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [WIDTH [LAYER ...]]   (default layers: M4 to M9)"""

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
shown = {int(layer) for layer in sys.argv[4:]} or {40, 50, 60, 70, 80, 90}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# only the listed layers
for node in view.each_layer():
    node.visible = node.source_layer in shown

box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: {png}, {width} x {height} pixels of {gds}, layers {sorted(shown)}")
