# -----------------------------------------------------------------------------
# layout_picture.py    Small PNG of the final layout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -rd gds=GDS -rd png=PNG [-rd marks=JSON] -r scripts/layout_picture.py
import json
import sys

import klayout.lay as lay

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    sys.exit("layout_picture: give -rd gds=FILE -rd png=FILE")

# Routing layers M3 to M7 of the ASAP7 stream map. M1, M2 and the M8/M9
# mesh cover the whole core and would hide the routing.
layers = [
    (30, "#ff8040"),   # M3
    (40, "#4080ff"),   # M4
    (50, "#c040c0"),   # M5
    (60, "#d0a000"),   # M6
    (70, "#00a0a0"),   # M7
]

# Optional marks, boxes in um under "marks" of an ECO report: patched cells
# in red and spare cells in green, each drawn at least 2 um wide to show
marks = globals().get("marks")
mark_colors = {"eco": "#e00000", "spares": "#00b000"}
MARK_SIZE = 2.0

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for number, color in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
if marks:
    import klayout.db as db

    with open(marks) as handle:
        boxes = json.load(handle)["marks"]
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    for number, (kind, color) in enumerate(mark_colors.items()):
        layer = layout.layer(db.LayerInfo(1000 + number, 0))
        for x0, y0, x1, y1 in boxes.get(kind, []):
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            half_x = max(x1 - x0, MARK_SIZE) / 2
            half_y = max(y1 - y0, MARK_SIZE) / 2
            top.shapes(layer).insert(db.DBox(middle_x - half_x, middle_y - half_y,
                                             middle_x + half_x, middle_y + half_y))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{1000 + number}/0"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 480, 760)
print(f"layout_picture: wrote {png}")
