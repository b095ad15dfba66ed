# ============================================================================
# eco_picture.py : routed top with the ECO's cells marked
# ============================================================================
# Run in the layout viewer's Python: the tiles and the top's cells are drawn
# as outlines from the final DEF and the cell views' sizes, and the ECO's
# cells, listed by the ECO stage, in a colour of their own.
import os
import re

import pya

definition = os.environ["PICTURE_DEF"]
listing = os.environ["PICTURE_CELLS"]
picture = os.environ["PICTURE_PNG"]
lefs = os.environ["PICTURE_LEFS"].split()

# ---------------------------------------------------------------- cell sizes
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- placement
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
place = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
marked = {line.strip().replace("\\", "") for line in open(listing) if line.strip()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddc_top")
layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "tile", "cell", "eco"), start=1)}


def box(x, y, width, height):
    return pya.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
for name, master, x, y, orient in place.findall(components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    if master == "ddc_tile":
        top.shapes(layers["tile"]).insert(box(x, y, width, height))
    elif name.replace("\\", "") in marked:
        # Marked cells are drawn 2 um wide, so that each one shows.
        top.shapes(layers["eco"]).insert(box(x - 0.5, y - 0.5, max(width, 2.0), 2.0))
    else:
        top.shapes(layers["cell"]).insert(box(x, y, width, height))

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x808080, "tile": 0xd0a0a0, "cell": 0x4060a0, "eco": 0xffe000}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("cell", "eco") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 560)
