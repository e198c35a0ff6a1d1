import collections
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas

layout, png, run = sys.argv[1:4]
if not os.path.exists(layout):
    sys.exit(f"picture_clock: {layout} does not exist")
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {layout}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
gate_master = "sg13g2_slgcp_1"
register_clock_pin = "CLK"
sram_clock_pin = "A_CLK"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def pin_centre(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# CLOCK ROOTS
# A port is a root when its net reaches a register clock pin or a clock
# buffer, so the scan and data ports are left out.
roots = []
for port in block.getBTerms():
    net = port.getNet()
    if port.getIoType() != "INPUT" or net is None:
        continue
    if net.getSigType() == "CLOCK" or any(term.getMTerm().getName() == register_clock_pin
                                          or term.getInst().getName().startswith("clkbuf")
                                          for term in net.getITerms()):
        roots.append(port)

# TREE BY LEVEL
# The level of a net counts the cells between it and its port: buffers,
# inverters, delay cells and clock gates alike.
level_of_net = {}
tree_cells = {}            # instance id: (instance, level)
registers = []             # (x, y, level of the clock net)
srams = []                 # (instance, pin, net)
edges = []                 # (level, x0, y0, x1, y1)
queue = collections.deque()
for port in roots:
    net = port.getNet()
    level_of_net[net.getId()] = 0
    queue.append((net, 0, pin_centre(port)))

while queue:
    net, level, origin = queue.popleft()
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        target = pin_centre(term)
        edges.append((level, origin[0], origin[1], target[0], target[1]))
        if master.isBlock():
            srams.append((inst, term, net))
        elif pin == register_clock_pin and master.getName() != gate_master:
            registers.append((target[0], target[1], level))
        elif inst.getId() not in tree_cells and any(other.isOutputSignal() for other in inst.getITerms()):
            tree_cells[inst.getId()] = (inst, level + 1)
            for output in inst.getITerms():
                onward = output.getNet()
                if output.isOutputSignal() and onward is not None and onward.getId() not in level_of_net:
                    level_of_net[onward.getId()] = level + 1
                    queue.append((onward, level + 1, pin_centre(output)))

# SRAM TAPS
# The tap is the chain of single-load cells that ends on the SRAM clock pin.
taps = set()
for sram, term, net in srams:
    while True:
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        if len(drivers) != 1 or len(loads) != 1 or drivers[0].getInst().getId() not in tree_cells:
            break
        cell = drivers[0].getInst()
        taps.add(cell.getId())
        inputs = [other.getNet() for other in cell.getITerms() if other.isInputSignal() and other.getNet() is not None]
        if len(inputs) != 1:
            break
        net = inputs[0]

# LEVEL BANDS
depth = max([level for _, level in tree_cells.values()] + [1])
ramp = [0x000080, 0x1f5fbf, 0x1fa2c8, 0x2ca02c, 0x8cbf26, 0xf0a020, 0xe04020, 0xa01050]
band_size = -(-depth // len(ramp))
bands = -(-depth // band_size)


def band(level):
    return f"band{min(max(level - 1, 0) // band_size, bands - 1)}"


# PICTURE
die = block.getDieArea()
core = block.getCoreArea()
width = die.xMax() / dbu
height = die.yMax() / dbu
canvas = Canvas()
canvas.layer("core", 0xf8f8f8, 0x505050)
canvas.layer("macros", 0xe8e8e8, 0x808080)
for index in reversed(range(bands)):
    canvas.layer(f"line{index}", ramp[index], width=2 if index < 2 else 1)
canvas.layer("registers", 0x404040)
canvas.layer("sram lines", 0x000000, width=3)
for index in reversed(range(bands)):
    canvas.layer(f"band{index}", ramp[index], 0x000000)
canvas.layer("gates", 0xff30ff, 0x000000)
canvas.layer("taps", 0xffffff, 0x000000, width=3)
canvas.layer("ports", 0x000000)
canvas.layer("macro text", 0x303030)
canvas.layer("text", 0x000000)

canvas.box("core", core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
tap_level = {}
for sram, term, net in srams:
    box = sram.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    canvas.box("macros", x0, y0, x1, y1)
    name = sram.getName().replace("\\", "")
    size = min(22.0, 0.8 * (x1 - x0) / (0.75 * len(name)))
    canvas.text("macro text", name, (x0 + x1) / 2, (y0 + y1) / 2, size, "center")
    tap_level[name] = level_of_net[net.getId()]
    canvas.text("text", f"clock pin at level {tap_level[name]}", (x0 + x1) / 2, (y0 + y1) / 2 - 1.6 * size, size, "center")

for level, x0, y0, x1, y1 in edges:
    canvas.line("line" + band(level)[4:] if level > 0 else "line0", x0, y0, x1, y1)
for x, y, level in registers:
    canvas.box("registers", x - 2, y - 2, x + 2, y + 2)

gates = buffers = 0
for key, (inst, level) in tree_cells.items():
    x, y = centre(inst)
    if key in taps:
        continue
    if inst.getMaster().getName() == gate_master:
        gates += 1
        canvas.polygon("gates", [(x - 11, y), (x, y + 11), (x + 11, y), (x, y - 11)])
    else:
        buffers += 1
        canvas.box(band(level), x - 5, y - 5, x + 5, y + 5)
for sram, term, net in srams:
    x1, y1 = pin_centre(term)
    for other in net.getITerms():
        if other.isOutputSignal():
            x0, y0 = pin_centre(other)
            canvas.line("sram lines", x0, y0, x1, y1)
for key in taps:
    x, y = centre(tree_cells[key][0])
    canvas.box("taps", x - 12, y - 12, x + 12, y + 12)
# Neighbouring ports have their names stacked.
for index, port in enumerate(sorted(roots, key=lambda item: item.getBBox().xMin())):
    x, y = pin_centre(port)
    canvas.polygon("ports", [(x - 14, y - 30), (x + 14, y - 30), (x, y)])
    canvas.text("text", port.getName(), x + 20, y - 60 - 34 * index, 26)

# CAPTION AND LEGEND
ports = " and ".join(port.getName() for port in roots)
canvas.text("text", f"{run}: clock tree of {ports} (final database), coloured by level from the port", 0, height + 40, 42)
legend_y = -170
for index in range(bands):
    x = index * width / bands
    first, last = index * band_size + 1, min((index + 1) * band_size, depth)
    canvas.box(f"band{index}", x, legend_y, x + 34, legend_y + 34)
    canvas.text("text", f"levels {first}-{last}", x + 48, legend_y + 4, 28)
row = legend_y - 60
levels = [level for _, _, level in registers]
items = [("band4", f"buffer or inverter, by level ({buffers})"), ("gates", f"clock gate {gate_master} ({gates})"),
         ("taps", f"SRAM tap cell ({len(taps)})"), ("registers", f"register ({len(registers)}, levels {min(levels)}-{max(levels)})")]
x = 0.0
for layer, label in items:
    if layer == "gates":
        canvas.polygon(layer, [(x, row + 17), (x + 17, row + 34), (x + 34, row + 17), (x + 17, row)])
    elif layer == "registers":
        canvas.box(layer, x + 13, row + 13, x + 21, row + 21)
    else:
        canvas.box(layer, x, row, x + 34, row + 34)
    canvas.text("text", label, x + 48, row + 4, 28)
    x += 48 + 0.8 * 28 * len(label) + 60

canvas.text("text", "drawn by scripts/picture_clock.py", width, row - 50, 22, "right")
canvas.save(png, (-20, row - 70, width + 20, height + 110))
print(f"picture_clock: {png}, roots {ports}, {buffers} buffers and inverters, {gates} clock gates, "
      f"{len(taps)} SRAM tap cells, {len(registers)} registers, levels 1 to {depth}")
print("picture_clock: SRAM taps by level", ", ".join(f"{name} {level}" for name, level in tap_level.items()))
