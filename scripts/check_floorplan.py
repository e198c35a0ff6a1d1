import fnmatch
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
failures = []


def tcl(command):
    return design.evalTclString(command)


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


def fail(message):
    failures.append(message)


for settings in ("kit", "floorplan", "scan", "place"):
    tcl(f"source flow/settings/{settings}.tcl")

# READ
layout = sys.argv[1]
if layout.endswith(".def"):
    for lef in [setting("tech_lef"), setting("cell_lef")] + setting("macro_lefs").split():
        tcl(f"read_lef {lef}")
    tcl(f"read_def {layout}")
else:
    tcl(f"read_db {layout}")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
grid = db_tech.getManufacturingGrid()


def um(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
core_x0, core_y0, core_x1, core_y1 = (um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
core_width, core_height = core_x1 - core_x0, core_y1 - core_y0

# FLOW SETTINGS
if setting("min_route_layer") != "Metal2" or setting("max_route_layer") != "Metal5":
    fail("signals must route on Metal2 to Metal5")
for side in ("west", "east", "south"):
    if setting(f"pin_layer_{side}") not in ("Metal2", "Metal3", "Metal4", "Metal5"):
        fail(f"{side} pins must lie on Metal2 to Metal5")
aspect = core_width / core_height
if abs(aspect - number("core_aspect")) > 0.05:
    fail(f"core aspect is {aspect:.3f}, not {number('core_aspect')}")

# UTILIZATION
cell_area = macro_area = 0.0
placed = True
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area += area
        placed = placed and inst.isPlaced()
utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
target = number("target_utilization")
ceiling = number("max_utilization")
if not target - 3 <= utilization <= ceiling:
    fail(f"utilization {utilization:.1f}% lies outside {target - 3:.0f} to {ceiling:.0f}%")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
jbuf_master = setting("jbuf_macro")
template_master = setting("template_macro")
if sorted(inst.getMaster().getName() for inst in macros) != sorted([jbuf_master] * 9 + [template_master]):
    fail("the block must hold nine 512x64 macros and one 256x32 macro")
west_edge = core_x0 + number("west_zone") - 1.0
east_edge = core_x1 - number("east_column") + 1.0
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    x0, y0, x1, y1 = (um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is not fixed")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{name} is off the manufacturing grid")
    if x0 < core_x0 or y0 < core_y0 or x1 > core_x1 or y1 > core_y1:
        fail(f"{name} leaves the core")
    if x0 < west_edge or x1 > east_edge:
        fail(f"{name} enters the west zone or the east column")

    # Pins sit on the bottom edge: R0 faces them south, MX north.
    orient = inst.getOrient()
    if inst.getMaster().getName() == template_master:
        expected = "MX"
    elif abs(y0 - core_y0) < 0.01:
        expected = "MX"
    else:
        expected = "R0"
    if orient != expected:
        fail(f"{name} is placed {orient}, its pins need {expected}")


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first.getBBox(), second.getBBox()):
            fail(f"{first.getName()} overlaps {second.getName()}")

strips = {}
for inst in macros:
    if inst.getMaster().getName() == jbuf_master:
        strips.setdefault(round(um(inst.getBBox().yMin()), 2), []).append(inst)
if len(strips) != 3 or any(len(insts) != 3 for insts in strips.values()):
    fail("the 512x64 macros must form three strips of three")
elif min(strips) != round(core_y0, 2) or abs(max(strips) + um(macros[0].getMaster().getHeight()) - core_y1) > 0.01:
    fail("the south and north strips must lie against the core edges")

# KEEP-OUTS
halo = number("macro_halo")
pin_halo = number("macro_pin_halo")
keep_outs = []
for inst in macros:
    box = inst.getBBox()
    x0, y0, x1, y1 = (um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if inst.getOrient() == "MX":
        keep_outs.append((inst.getName(), x0 - halo, y0 - halo, x1 + halo, y1 + pin_halo))
    else:
        keep_outs.append((inst.getName(), x0 - halo, y0 - pin_halo, x1 + halo, y1 + halo))
intruders = 0
for inst in block.getInsts() if placed else []:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = (um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for name, kx0, ky0, kx1, ky1 in keep_outs:
        if x0 < kx1 - 0.001 and x1 > kx0 + 0.001 and y0 < ky1 - 0.001 and y1 > ky0 + 0.001:
            intruders += 1
            if intruders <= 5:
                fail(f"{inst.getName()} lies in the keep-out of {name}")
if intruders > 5:
    fail(f"{intruders} cells lie in macro keep-outs")

# PINS


def pin_side(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None, None
    box = pins[0].getBoxes()[0]
    x, y = um((box.xMin() + box.xMax()) // 2), um((box.yMin() + box.yMax()) // 2)
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north"
    else:
        side = "inside"
    return side, (x, y), box.getTechLayer().getName()


strip_rows = sorted(strips)
macro_height = um(macros[0].getMaster().getHeight()) if macros else 0.0
northern = (strip_rows[1] + macro_height, strip_rows[2]) if len(strip_rows) == 3 else (0, 0)
southern = (strip_rows[0] + macro_height, strip_rows[1]) if len(strip_rows) == 3 else (0, 0)
third = core_x0 + core_width / 3
for bterm in block.getBTerms():
    name = bterm.getName()
    side, location, layer = pin_side(bterm)
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"TopMetal1"}:
            fail(f"supply pin {name} lies on {sorted(layers)}, not TopMetal1")
        continue
    if side is None:
        fail(f"{name} has no pin")
        continue
    if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
        fail(f"{name} lies on {layer}")
    if name.startswith("fr_"):
        expected = side == "west"
    elif name.startswith("m_axis_"):
        expected = side == "east" and northern[0] <= location[1] <= northern[1]
    elif name.startswith("s_axis_"):
        expected = side == "east" and southern[0] <= location[1] <= southern[1]
    else:
        expected = side == "south" and location[0] <= third
    if not expected:
        fail(f"{name} sits on the {side} edge at {location[0]:.1f}, {location[1]:.1f}")

# PORT REGISTERS
# Framer and switch ports are registered within reach of their pins, through
# at most the port buffer and repair buffers.


def port_registers(net, output, depth=0):
    # Inputs are followed forward to the registers they load, outputs back to
    # the register that drives them.
    found = []
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal() != output:
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() in ("D", "Q"):
            found.append(inst)
        elif master.startswith("sg13g2_buf_") and depth < 6:
            found += port_registers(inst.findITerm("A" if output else "X").getNet(), output, depth + 1)
    return found


# An AXI master must act on tready in the cycle it is offered, so m_axis_tready
# goes straight to the egress queue and port-register enables. Its path is
# timed against the 3.4 ns input budget instead.
unregistered_inputs = {"m_axis_tready"}

reach = number("port_register_reach")
for bterm in block.getBTerms() if placed else []:
    name = bterm.getName()
    if not name.startswith(("fr_", "s_axis_", "m_axis_")) or name in unregistered_inputs:
        continue
    _, (x, y), _ = pin_side(bterm)
    registers = port_registers(bterm.getNet(), bterm.getIoType() == "OUTPUT")
    if not registers:
        fail(f"{name} has no port register")
    for inst in registers:
        box = inst.getBBox()
        distance = abs(um(box.xMin() + box.xMax()) / 2 - x) + abs(um(box.yMin() + box.yMax()) / 2 - y)
        if distance > reach:
            fail(f"{name} is registered {distance:.0f} um from its pin by {inst.getName()}")

# SUPPLY LAYERS


def top_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return via.getTopLayer().getName()
    return shape.getTechLayer().getName()


for net in block.getNets():
    for swire in net.getSWires():
        if any(top_layer(shape) == "TopMetal2" for shape in swire.getWires()):
            fail(f"{net.getName()} uses TopMetal2, which stays with the chip")

# SCAN CHAINS
# A chain is followed from scan_in through buffers and inverters, register to
# register, until it reaches scan_out.
scan_registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
through = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def loads(net):
    found, seen, queue = [], set(), [net]
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("register", inst))
            elif master.startswith(through):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        queue.append(out.getNet())
    return found


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        pin = "CLK" if driver.getMaster().getName().startswith("sg13g2_slgcp") else "A"
        source = driver.findITerm(pin)
        net = source.getNet() if source else None
    return None


stitched = any(inst.findITerm("SCD").getNet() is not None for inst in scan_registers)
unscanned = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_dfr")]
if unscanned:
    fail(f"{len(unscanned)} registers have no scan twin, {unscanned[0]} first")
if placed and not stitched:
    fail("the placed design has no scan chains")
chain_report = []
if stitched:
    seen = set()
    lengths = {}
    for chain in range(int(number("scan_chains"))):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members = []
        while True:
            found = loads(net) if net else []
            registers = [item[1] for item in found if item[0] == "register"]
            ends = [item[1] for item in found if item[0] == "port" and item[1].startswith("scan_out")]
            if len(registers) + len(ends) != 1:
                fail(f"chain {chain} forks or breaks after {len(members)} registers")
                break
            if ends:
                if ends[0] != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {ends[0]}")
                break
            register = registers[0]
            if register.getName() in seen:
                fail(f"chain {chain} loops at {register.getName()}")
                break
            seen.add(register.getName())
            members.append(register)
            net = register.findITerm("Q").getNet()
        if not members:
            continue
        clocks = {clock_of(inst) for inst in members}
        expected = "ref_clk" if chain == int(number("scan_ref_chain")) else "core_clk"
        if clocks != {expected}:
            fail(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {expected}")
        if fnmatch.fnmatch(members[-1].getName(), setting("scan_no_end_pattern")):
            fail(f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
        lengths[chain] = len(members)
        chain_report.append(f"chain {chain}: {len(members)} registers on {expected}")
    if len(seen) != len(scan_registers):
        fail(f"{len(scan_registers) - len(seen)} scan registers are on no chain")
    core_lengths = [length for chain, length in lengths.items() if chain != int(number("scan_ref_chain"))]
    if core_lengths and max(core_lengths) - min(core_lengths) > 0.02 * max(core_lengths) + 2:
        fail(f"core_clk chains are unbalanced: {core_lengths}")

# VERDICT
print(f"utilization {utilization:.1f}%, core {core_width:.1f} x {core_height:.1f} um, {len(macros)} macros")
for line in chain_report:
    print(line)
for message in failures:
    print(f"FAIL {message}")
print("check_floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
