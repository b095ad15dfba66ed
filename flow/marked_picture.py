# ============================================================================
# marked_picture.py : a routed level with listed cells marked
# ============================================================================
# Run in the layout viewer's Python: the tiles and the level's cells are
# drawn from the final DEF and the cell views' sizes, its regions as
# outlines, and the cells named in the first column of PICTURE_CELLS (lines
# starting with # are comments) in a colour of their own.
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
# A component may carry attributes such as "+ SOURCE TIMING" before its place.
place = re.compile(r"^\s*- (\S+) (\S+)(?: \+ (?!PLACED|FIXED)\w+(?: \w+)?)* \+ (?:PLACED|FIXED) "
                   r"\( (-?\d+) (-?\d+) \) (\S+)", re.M)
marked = {line.split()[0].replace("\\", "") for line in open(listing)
          if line.strip() and not line.startswith("#")}
if not marked:
    raise SystemExit(f"marked_picture: no cell listed in {listing}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddc_top")
layers = {name: layout.layer(index, 0)
          for index, name in enumerate(("die", "region", "tile", "cell", "marked"), start=1)}


def box(x, y, width, height):
    return pya.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
if "REGIONS" in text:
    regions = text[text.index("REGIONS"):text.index("END REGIONS")]
    for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions):
        x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
        top.shapes(layers["region"]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1),
                                                       pya.DPoint(x2, y2), pya.DPoint(x1, y2),
                                                       pya.DPoint(x1, y1)], 0.6))
found = 0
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
        top.shapes(layers["marked"]).insert(box(x - 0.5, y - 0.5, max(width, 2.0), 2.0))
        found += 1
    else:
        top.shapes(layers["cell"]).insert(box(x, y, width, height))

if found != len(marked):
    raise SystemExit(f"marked_picture: {len(marked) - found} of {len(marked)} listed cells not in {definition}")
print(f"marked_picture: {found} cells marked")

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x808080, "region": 0x40c040, "tile": 0xd0a0a0, "cell": 0x4060a0, "marked": 0xffe000}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("cell", "marked") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 560)
