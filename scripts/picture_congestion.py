import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas

layout, png, run = sys.argv[1:4]
if not os.path.exists(layout):
    sys.exit(f"picture_congestion: {layout} does not exist")
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {layout}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# GCELL USAGE
# The map reads the capacity and usage that global_route keeps for every
# GCell and layer in the database's GCell grid, the data behind the GUI's
# congestion heat map. Capacity is the layer's track count. Usage is the
# global route's wire edges plus the tracks that the router took away, which
# are the macros, the power grid's vias and the flow's layer adjustments, so an
# open GCell starts from a floor and a GCell under a macro reads full. Vias of
# the signal routes, pin access inside a GCell and the detailed route are not
# counted.
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"picture_congestion: {layout} has no GCell grid, so it was not globally routed")
edges_x = list(grid.getGridX())
edges_y = list(grid.getGridY())
die = block.getDieArea()
edges_x.append(die.xMax())
edges_y.append(die.yMax())
columns, rows = len(edges_x) - 1, len(edges_y) - 1

layers = {"HORIZONTAL": [], "VERTICAL": []}
for layer in block.getTech().getLayers():
    if layer.getRoutingLevel() > 0 and layer.getDirection() in layers:
        if any(grid.getCapacity(layer, x, y) > 0 for x in range(0, columns, 7) for y in range(0, rows, 7)):
            layers[layer.getDirection()].append(layer)
if not layers["HORIZONTAL"] or not layers["VERTICAL"]:
    sys.exit("picture_congestion: no GCell capacity stored for one of the directions")

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((inst.getName().replace("\\", ""), box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# A GCell that a macro covers even in part has lost tracks to it, so it is
# drawn as macro and left out of the counts.
def under_macro(x, y):
    x0, x1, y0, y1 = edges_x[x], edges_x[x + 1], edges_y[y], edges_y[y + 1]
    return any(x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0 for _, mx0, my0, mx1, my1 in macros)


covered = {(x, y) for x in range(columns) for y in range(rows) if under_macro(x, y)}


ratio = {}
totals = {}
for direction, members in layers.items():
    for layer in members:
        totals[layer.getName()] = [0.0, 0.0]
    cells = {}
    for x in range(columns):
        for y in range(rows):
            usage = capacity = 0.0
            for layer in members:
                layer_usage = grid.getUsage(layer, x, y)
                layer_capacity = grid.getCapacity(layer, x, y)
                usage += layer_usage
                capacity += layer_capacity
                if (x, y) not in covered:
                    totals[layer.getName()][0] += layer_usage
                    totals[layer.getName()][1] += layer_capacity
            cells[(x, y)] = usage / capacity if capacity else 0.0
    ratio[direction] = cells

# COLOUR SCALE
limits = [0.5, 0.6, 0.7, 0.8, 0.9, 0.95, 1.0]
colours = [0xe8eef8, 0xc6dbef, 0x9ecae1, 0xfee391, 0xfec44f, 0xfe9929, 0xe6550d, 0xa50f15, 0x000000]
names = ["below 50%", "50-60%", "60-70%", "70-80%", "80-90%", "90-95%", "95-100%", "full", "overflow"]


def bin_of(value):
    if value > 1.0:
        return 8
    if value == 1.0:
        return 7
    for index, limit in enumerate(limits[:-1]):
        if value < limit:
            return index
    return 6


# PICTURE
width = die.xMax() / dbu
height = die.yMax() / dbu
core = block.getCoreArea()
gap = 160.0
canvas = Canvas()
canvas.layer("core", 0xffffff, 0x505050)
for index, colour in enumerate(colours):
    canvas.layer(f"bin{index}", colour)
canvas.layer("covered", 0xdcdcdc)
canvas.layer("macros", 0xdcdcdc, 0x000000, width=2)
canvas.layer("outline", 0x000000, solid=False, width=2)
canvas.layer("text", 0x000000)

summary = {}
panels = [("HORIZONTAL", "horizontal"), ("VERTICAL", "vertical")]
for panel, (direction, title) in enumerate(panels):
    offset = -panel * (height + gap)
    canvas.box("core", core.xMin() / dbu, core.yMin() / dbu + offset, core.xMax() / dbu, core.yMax() / dbu + offset)
    full = over = 0
    for (x, y), value in ratio[direction].items():
        if (x, y) in covered:
            canvas.box("covered", edges_x[x] / dbu, edges_y[y] / dbu + offset,
                       edges_x[x + 1] / dbu, edges_y[y + 1] / dbu + offset)
            continue
        index = bin_of(value)
        full += index >= 7
        over += index == 8
        canvas.box(f"bin{index}", edges_x[x] / dbu, edges_y[y] / dbu + offset,
                   edges_x[x + 1] / dbu, edges_y[y + 1] / dbu + offset)
    for name, x0, y0, x1, y1 in macros:
        x0, y0, x1, y1 = x0 / dbu, y0 / dbu + offset, x1 / dbu, y1 / dbu + offset
        canvas.box("macros", x0, y0, x1, y1)
        size = min(22.0, 0.8 * (x1 - x0) / (0.75 * len(name)))
        canvas.text("text", name, (x0 + x1) / 2, (y0 + y1 - size) / 2, size, "center")
    canvas.box("outline", core.xMin() / dbu, core.yMin() / dbu + offset, core.xMax() / dbu, core.yMax() / dbu + offset)
    members = ", ".join(layer.getName() for layer in layers[direction])
    loads = ", ".join(f"{name} {100 * totals[name][0] / totals[name][1]:.0f}%"
                      for name in (layer.getName() for layer in layers[direction]))
    canvas.text("text", f"{title} ({members}): {full} GCells full, {over} over capacity; outside the macros {loads}",
                0, height + offset + 20, 30)
    summary[title] = (full, over, loads)

canvas.text("text", f"{run}: global-route usage over capacity per GCell (grt database)", 0, height + 90, 42)
legend_y = -(height + gap) - 90
x = 0.0
for index, name in enumerate(names):
    canvas.box(f"bin{index}", x, legend_y, x + 34, legend_y + 34)
    canvas.box("outline", x, legend_y, x + 34, legend_y + 34)
    canvas.text("text", name, x + 48, legend_y + 4, 28)
    x += 48 + 0.8 * 28 * len(name) + 60

canvas.text("text", "drawn by scripts/picture_congestion.py", width, legend_y - 50, 22, "right")
canvas.save(png, (-20, legend_y - 70, width + 20, height + 150))
size = edges_x[1] - edges_x[0]
print(f"picture_congestion: {png}, {columns} x {rows} GCells of {size / dbu:g} um, "
      + "; ".join(f"{title} {full} full, {over} over, {loads}" for title, (full, over, loads) in summary.items()))
