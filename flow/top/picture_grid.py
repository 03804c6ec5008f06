import sys

import pya

# SETTINGS
# The caller passes these with -rd: the merged GDS, the window in microns as "x0 y0 x1 y1", a title and the
# PNG to write.
settings = {name: globals().get(name, "") for name in ("gds", "window", "title", "out")}
missing = [name for name, value in settings.items() if not value]
if missing:
    print(f"picture_grid: missing settings {', '.join(missing)}")
    sys.exit(1)
x0, y0, x1, y1 = (float(value) for value in settings["window"].split())

# LAYERS
# The M5 of the slice and the top, the cuts of the stacked vias from M5 to M8, and the M8 straps. M6 and M7
# are left out, because over a slice they carry the top's signal wires, which would hide the vias.
layers = [
    (50, 0, "M5", 0x3060c0, 1),
    (55, 0, "V5", 0x000000, 0),
    (65, 0, "V6", 0x000000, 0),
    (75, 0, "V7", 0x000000, 0),
    (80, 0, "M8", 0xd02020, 9),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(settings["gds"], True)
view.max_hier()
view.clear_layers()
for number, datatype, name, color, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.remove_unused_layers()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image_with_options(settings["out"], 900, int(900 * (y1 - y0) / (x1 - x0)), 0, 0, 0,
                             pya.DBox(x0, y0, x1, y1), False)
print(f"picture_grid: {settings['title']}: wrote {settings['out']}")
