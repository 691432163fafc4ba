# ============================================================================
# picture_small.py            small routed picture, macros outlined
# ============================================================================
#
# Usage: python picture_small.py LAYOUT.gds MACRO_MAP.txt OUT.png WIDTH LEF...
# Runs in a Python that has the klayout module.

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, macro_map, out = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4])

# Macro outlines from the LEF SIZE lines
sizes = {}
for lef in sys.argv[5:]:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

# View
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
dbu = layout.dbu
die = top.dbbox()

def show(source, colour, hollow=False, line=0):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = 0xffffff if hollow else colour
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)

# Routing of M3, M5 and M7, dimmed so that the labels stand out
view.clear_layers()
show("30/0@1", 0x27476b)
show("50/0@1", 0x63294a)
show("70/0@1", 0x35421a)

# Macro outlines and names, on layers that the layout does not use
outline = layout.layer(db.LayerInfo(998, 0))
label = layout.layer(db.LayerInfo(999, 0))
to_dbu = db.CplxTrans(dbu).inverted()
generator = db.TextGenerator.default_generator()
top.shapes(outline).insert(die)
for line in open(macro_map):
    if line.startswith("#") or line.startswith("instance") or not line.strip():
        continue
    columns = re.split(r"\s{2,}", line.strip())
    master, memory, part = columns[1], columns[2], columns[3]
    x, y = float(columns[-3]), float(columns[-2])
    macro_width, macro_height = sizes[master]
    box = db.DBox(x, y, x + macro_width, y + macro_height)
    top.shapes(outline).insert(box)

    # Narrow macros take their name along the long side
    if macro_width < 20:
        words = [f"{memory} {part}"]
        height = 3.0
        place = [db.DCplxTrans(1.0, 90, False, box.left + macro_width / 2 + 1.5, box.bottom + 2.0)]
    else:
        words = [memory, part]
        height = 4.0
        place = [db.DCplxTrans(1.0, 0, False, box.left + 2.0, box.center().y + 1.0 - row * 6.0) for row in range(2)]
    for text, shift in zip(words, place):
        region = generator.text(text, dbu, height)
        top.shapes(label).insert(region.transformed(to_dbu * shift * db.CplxTrans(dbu)))

show("998/0@1", 0x000000, hollow=True, line=2)
show("999/0@1", 0xffffff)

# Image
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(out, width, int(width * (die.height() + 4.0) / (die.width() + 4.0)))
