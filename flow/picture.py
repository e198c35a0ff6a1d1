import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# SIZES FROM LEF
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

# PLACEMENT FROM DEF
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
pins = re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                  text[text.index("\nPINS"):text.index("END PINS")], re.S)

# PICTURE LAYOUT
# The layout is redrawn as plain boxes: the core, standard cells, macros and
# signal pins.
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ces")
layers = {name: picture.layer(index, 0, name) for index, name in
          enumerate(["core", "cells", "macros", "pins"], start=1)}
canvas.shapes(layers["core"]).insert(db.DBox(*die))
for master, x, y, orient in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / scale, float(y) / scale
    layer = layers["macros" if master.startswith("RM_IHPSG13") else "cells"]
    canvas.shapes(layer).insert(db.DBox(x0, y0, x0 + width, y0 + height))
for name, x, y in pins:
    x0, y0 = float(x) / scale, float(y) / scale
    canvas.shapes(layers["pins"]).insert(db.DBox(x0 - 4, y0 - 4, x0 + 4, y0 + 4))

# VIEW
styles = {
    "core": (0xf4f4f4, 0x808080),
    "cells": (0x3a6ea5, 0x3a6ea5),
    "macros": (0xc8a050, 0x805010),
    "pins": (0xd02020, 0xd02020),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
entry = view.begin_layers()
while not entry.at_end():
    name = picture.get_info(entry.current().layer_index()).name
    node = entry.current().dup()
    node.fill_color, node.frame_color = styles[name]
    node.dither_pattern = 0
    view.set_layer_properties(entry, node)
    entry.next()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
