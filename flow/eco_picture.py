# Picture of a lane after a netlist change: the cells it added, over the placement
# klayout -zz -r flow/eco_picture.py -rd def_file=D -rd lefs="L ..." -rd changes=C -rd out=P
import re

import klayout.db as db
import klayout.lay as lay

sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

added = set()
for line in open(changes):
    words = line.split()
    if words[:1] == ["added"]:
        added.add(words[1])

units = 1000.0
text = open(def_file).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = float(match.group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lane")
outline = layout.layer(1, 0)
cells = layout.layer(2, 0)
memories = layout.layer(3, 0)
new = layout.layer(4, 0)
top.shapes(outline).insert(db.DBox(*die))

section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for statement in section.split(";"):
    found = component.search(statement)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    plain = name.replace("\\", "")
    if plain in added:
        top.shapes(new).insert(box.enlarged(1.5, 1.5))
    elif master.startswith("RM_IHPSG13"):
        top.shapes(memories).insert(box)
    else:
        top.shapes(cells).insert(box)

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
colours = {1: 0xffffff, 2: 0x3a5a78, 3: 0xb8a878, 4: 0xff2020}
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(out, 1600, 660)
print(f"{len(added)} added cells marked")
