import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas

layout, png, run = sys.argv[1:4]
if not os.path.exists(layout):
    sys.exit(f"picture_block: {layout} does not exist")
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {layout}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# UNITS IN DATA-FLOW ORDER
units = ["rx_parse", "rx_reorder", "jbuf", "playout", "pi", "nco", "tsu", "pktz", "tx_build", "cfg"]
colours = {
    "rx_parse": 0x9467bd, "rx_reorder": 0xe377c2, "jbuf": 0x1f77b4, "playout": 0xd62728,
    "pi": 0x17becf, "nco": 0x2ca02c, "tsu": 0x8c564b, "pktz": 0xff7f0e, "tx_build": 0xbcbd22,
    "cfg": 0xf5c518, "top": 0x393939, "clock": 0x6e6e6e, "repair": 0xb4b4b4,
}
labels = {"top": "top level", "clock": "clock tree", "repair": "repair and hold cells",
          "wires": "Metal4 and Metal5 wires"}

# CELL CLASSES
clock_name = re.compile(r"^(clkbuf|clkload|clock_|delaybuf|sram_clock)")
repair_name = re.compile(r"^(place|hold|wire|fanout|input|output|rebuffer|load_slew|split|ANTENNA_)\d+$")
logic_name = re.compile(r"^_\d+_$")
physical = re.compile(r"^sg13g2_(fill|decap)")

kind = {}
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if physical.match(master.getName()):
        continue
    cells[inst.getId()] = inst
    drives_clock = any(term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
                       for term in inst.getITerms() if term.isOutputSignal())
    if master.isBlock():
        owner = name.split(".")[0]
    elif clock_name.match(name) or drives_clock or master.getName() == "sg13g2_slgcp_1":
        owner = "clock"
    elif repair_name.match(name):
        owner = "repair"
    elif logic_name.match(name):
        owner = None
    elif "." in name and name.split(".")[0] in units:
        owner = name.split(".")[0]
    else:
        owner = "top"
    kind[inst.getId()] = owner

# UNIT OF UNNAMED LOGIC
# Synthesis leaves most gates with a bare number, so each takes the unit of the
# nearest named register, counted in nets crossed. Clock, scan, reset and very
# wide nets are not crossed, since they join every unit.
skipped_pins = {"CLK", "SCD", "SCE", "RESET_B", "SET_B", "GATE", "A_CLK"}
widest_net = 32
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [term.getInst().getId() for term in net.getITerms()
               if term.getMTerm().getName() not in skipped_pins and term.getInst().getId() in kind]
    if len(members) < 2 or len(members) > widest_net:
        continue
    for inst in members:
        neighbours[inst].extend(members)

unit = {inst: owner for inst, owner in kind.items() if owner in units or owner == "top"}
frontier = [inst for inst in unit if not cells[inst].getMaster().isBlock()]
while frontier:
    following = []
    for inst in frontier:
        for other in neighbours[inst]:
            if other not in unit and kind[other] in (None, "repair"):
                unit[other] = unit[inst]
                following.append(other)
    frontier = following

# PICTURE
die = block.getDieArea()
core = block.getCoreArea()
width = die.xMax() / dbu
height = die.yMax() / dbu
canvas = Canvas()
canvas.layer("core", 0xf6f6f6, 0x505050)
canvas.layer("wires", 0xe0e0e0)
for owner in ["repair", "clock", "top"] + units:
    canvas.layer(owner, colours[owner])
canvas.layer("macros", 0xf0f0f0, 0x000000, width=2)
canvas.layer("text", 0x000000)

canvas.box("core", core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)

# Only wires on Metal4 and Metal5 are drawn: the lower layers cover the rows
# so densely that they would hide the cells.
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() != "SIGNAL" or wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia() or shape.getTechLayer().getName() not in ("Metal4", "Metal5"):
                continue
            canvas.box("wires", shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)

counts = collections.Counter()
for key, owner in kind.items():
    inst = cells[key]
    box = inst.getBBox()
    corners = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if inst.getMaster().isBlock():
        canvas.box("macros", *corners)
        name = inst.getName().replace("\\", "")
        size = min(24.0, 0.8 * (corners[2] - corners[0]) / (0.75 * len(name)))
        canvas.text("text", name, (corners[0] + corners[2]) / 2, (corners[1] + corners[3] - size) / 2, size, "center")
        continue
    if owner in (None, "repair"):
        owner = "repair" if owner == "repair" else unit.get(key, "repair")
    counts[owner] += 1
    canvas.box(owner, *corners)

# CAPTION AND LEGEND
canvas.text("text", f"{run}: routed block by unit (final database, fill left out)", 0, height + 40, 44)
legend = units + ["top", "clock", "repair", "wires"]
columns = 4
for index, owner in enumerate(legend):
    x = (index % columns) * width / columns
    y = -70 - (index // columns) * 60
    canvas.box(owner, x, y, x + 40, y + 34)
    count = f" ({counts[owner]})" if owner in counts else ""
    canvas.text("text", labels.get(owner, owner) + count, x + 55, y + 4, 30)

bottom = -70 - 60 * ((len(legend) - 1) // columns) - 20
canvas.text("text", "drawn by scripts/picture_block.py", width, bottom - 30, 22, "right")
canvas.save(png, (-20, bottom - 50, width + 20, height + 110))
unplaced = sum(1 for key, owner in kind.items() if owner is None and key not in unit)
print(f"picture_block: {png}, {sum(counts.values())} cells, {unplaced} gates without a unit, "
      + ", ".join(f"{owner} {counts[owner]}" for owner in counts))
