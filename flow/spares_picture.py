# Picture of the placed spare cells, the revision group and the macros, from
# the placed DEF, drawn with KLayout
import re

import klayout.db as db
import klayout.lay as lay

# Inputs from klayout -rd def_file=.. -rd lefs=".." -rd out=..
def_file, lef_files, image = def_file, lefs.split(), out  # noqa: F821

# Cell sizes from the LEFs
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "main", "channel", "revision"])}

units = 1000.0
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        box = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        top.shapes(layers["die"]).insert(db.Box(box.to_itype(layout.dbu)))
    match = component.match(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("spare_c"):
        kind = "main"
    elif name.startswith("spare_m"):
        kind = "channel"
    elif "u_rev_bit" in name:
        kind = "revision"
    else:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    # Cells are drawn bigger than they are, so that a cluster shows at this scale
    grow = 0.0 if kind == "macro" else 0.6
    box = db.DBox(x0 - grow, y0 - grow, x0 + width + grow, y0 + height + grow)
    top.shapes(layers[kind]).insert(db.Box(box.to_itype(layout.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0xffffff, "macro": 0xc8c8c8, "main": 0x1f5fbf, "channel": 0xd04010, "revision": 0x10a040}
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colours[name]
    properties.frame_color = 0x808080 if name == "die" else colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 470)
