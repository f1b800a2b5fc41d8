# Picture of the top's supply grid in one window of its GDS: M9 straps
# (vertical, hatched), the narrow M8 straps (horizontal) and M5 (vertical,
# the grid's straps among the signal wires). M6 and M7 are left out.
# usage: PICTURE_GDS=... PICTURE_OUT=... PICTURE_WINDOW="x0 y0 x1 y1" (um) python grid_picture.py
import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
out = os.environ["PICTURE_OUT"]
x0, y0, x1, y1 = (float(v) for v in os.environ["PICTURE_WINDOW"].split())

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
# layer, datatype, colour, name; the first in the list is drawn on top
layers = [
    (90, 0, 0xDC143C, "M9"),
    (80, 0, 0x1E90FF, "M8"),
    (50, 0, 0x2E8B57, "M5"),
]
for number, datatype, colour, name in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5 if name == "M9" else 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.set_config("background-color", "#ffffff")
view.save_image(out, 1400, 900)
print(f"wrote {out} from {gds}, window {x0} {y0} {x1} {y1} um")
