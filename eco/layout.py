import argparse
import fnmatch
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed database of the base design")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--chains", required=True, help="scan chain list of the base design")
parser.add_argument("--out", required=True)
parser.add_argument("--trial", action="store_true", help="stop after the repair, before any wire is touched")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)


# A Tcl error is raised here, since the interpreter would only log it.
def tcl(command):
    design.evalTclString(f"set eco_status [catch {{{command}}} eco_message]")
    if design.evalTclString("set eco_status") == "1":
        raise RuntimeError(design.evalTclString("set eco_message"))
    return design.evalTclString("set eco_message")


def setting(name):
    return tcl(f"set {name}")


notes = []


def note(message):
    print(f"eco: {message}")
    notes.append(message)


def stop(message):
    print(f"eco: {message}")
    sys.exit(1)


os.makedirs(arguments.out, exist_ok=True)
tcl(f"set stage_input {arguments.base}")
tcl("source flow/load.tcl")
for settings in ("synth", "place", "cts", "grt", "route", "final", "scan"):
    tcl(f"source flow/settings/{settings}.tcl")
tcl("source eco/settings.tcl")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
max_fanout = int(setting("eco_max_fanout"))
clock_gate_cell = setting("clock_gate_cell")

# CELL FUNCTIONS
# Signals are simulated as bit vectors, one random pattern per bit, with the
# functions of the slow Liberty.
WIDTH = int(setting("eco_pattern_bits"))
MASK = (1 << WIDTH) - 1
BIASES = [int(bias) for bias in setting("eco_pattern_biases").split()]


# A bias of k makes a bit one with a probability of 2^-k (k > 0) or 1 - 2^k
# (k < 0). A wide OR, such as a read-back mux, hides a changed term under
# even patterns.
def pattern(key, bias=0):
    words = [random.Random(f"{key} {k}").getrandbits(WIDTH) for k in range(abs(bias) + 1)]
    value = words[0]
    for word in words[1:]:
        value = value & word if bias > 0 else value | word
    return value


functions = {}
cell = pin = None
with open(setting("slow_libs").split()[0]) as liberty:
    for line in liberty:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).strip()
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            if text in ("0", "1"):
                code = compile(str(MASK if text == "1" else 0), cell, "eval")
            else:
                code = compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), cell, "eval")
            functions[cell][pin] = (inputs, code)

REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d$")
directions = {}


def is_register(master):
    return REGISTER.match(master) is not None


def is_macro(master):
    return db.findMaster(master).isBlock()


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def outputs_of(master):
    if master not in directions:
        directions[master] = {term.getName() for term in db.findMaster(master).getMTerms()
                              if term.getIoType() == "OUTPUT" and term.getSigType() not in ("POWER", "GROUND")}
    return directions[master]


def is_output(master, pin):
    return pin in outputs_of(master)


def plain(name):
    return name.replace("\\", "")


# NETLISTS
# Both designs are held alike: cells by name with their pins' nets, ports, and
# the driver of each net. Names lose the database's escapes.
class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}

    def index(self):
        for name, (master, pins) in self.cells.items():
            outputs = outputs_of(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, name)

    def registers(self):
        return [name for name, (master, _) in self.cells.items() if is_register(master)]


def netlist_of_block():
    netlist = Netlist()
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = plain(net.getName())
        if pins:
            netlist.cells[plain(inst.getName())] = (inst.getMaster().getName(), pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            netlist.ports[plain(bterm.getName())] = (bterm.getIoType(), plain(net.getName()))
    netlist.index()
    return netlist


def verilog_net(text):
    text = text.strip()
    if text in ("1'h0", "1'b0"):
        return "const0"
    if text in ("1'h1", "1'b1"):
        return "const1"
    return plain(text).strip()


def netlist_of_verilog(path):
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            netlist.ports[name] = (direction.upper(), name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist.ports[f"{name}[{bit}]"] = (direction.upper(), f"{name}[{bit}]")
    for match in re.finditer(r"^  (\w+) (\\\S+|\w+)\s*\((.*?)\n  \);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            pin, net = connection.groups()
            net = net.strip()
            if net.startswith("{"):
                bits = net.strip("{} ").split(",")
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = verilog_net(bit)
            elif net:
                pins[pin] = verilog_net(net)
        netlist.cells[plain(name).strip()] = (master, pins)

    # The single tie cell of each value becomes a constant.
    constants = {}
    for name, (master, pins) in list(netlist.cells.items()):
        if is_tie(master):
            constants.update({net: "const1" if master == "sg13g2_tiehi" else "const0" for net in pins.values()})
            del netlist.cells[name]
    for name, (master, pins) in netlist.cells.items():
        netlist.cells[name] = (master, {pin: constants.get(net, net) for pin, net in pins.items()})
    netlist.index()
    return netlist


# SIMULATION
# A register renamed by synthesis takes the pattern of its base name.
class Simulation:
    def __init__(self, netlist, aliases={}, bias=0):
        self.netlist = netlist
        self.aliases = aliases
        self.bias = bias
        self.values = {"const0": 0, "const1": MASK}
        held = {"scan_en": 0, "test_mode": 0}
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                self.values[net] = held.get(name, pattern(f"port {name}", bias))
        for name, (master, pins) in netlist.cells.items():
            if is_register(master):
                self.values[pins["Q"]] = pattern(f"register {aliases.get(name, name)}", bias)
                if "Q_N" in pins:
                    self.values[pins["Q_N"]] = ~self.values[pins["Q"]] & MASK
            elif is_macro(master):
                for pin, net in pins.items():
                    if is_output(master, pin):
                        self.values[net] = pattern(f"macro {name}/{pin}", bias)

    def value(self, net):
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if master not in functions or pin not in functions[master]:
                stop(f"no function for {name} ({master}) driving {current}")
            inputs, code = functions[master][pin]
            missing = [pins[term] for term in inputs if term in pins and pins[term] not in self.values]
            if missing:
                if current in active:
                    stop(f"combinational loop through {current}")
                active.add(current)
                stack.extend(missing)
                continue
            self.values[current] = eval(code, {}, {term: self.values.get(pins.get(term), 0) for term in inputs}) & MASK
            stack.pop()
        return self.values[net]

    # The enable of a register's clock is the product of the clock gates on
    # its way to the port; buffers and inverters pass it.
    def clock_enable(self, name):
        enable = MASK
        net = self.netlist.cells[name][1]["CLK"]
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None:
                return enable
            master, pins = self.netlist.cells[driver[0]]
            if master == clock_gate_cell:
                enable &= self.value(pins["GATE"]) | self.value(pins["SCE"])
                net = pins["CLK"]
            elif "A" in pins and len(pins) == 2:
                net = pins["A"]
            else:
                stop(f"clock of {name} passes {driver[0]} ({master})")

    def next_states(self):
        states = {}
        for name in self.netlist.registers():
            enable = self.clock_enable(name)
            data = self.value(self.netlist.cells[name][1]["D"])
            state = pattern(f"register {self.aliases.get(name, name)}", self.bias)
            states[name] = (enable, ((enable & data) | (~enable & state)) & MASK)
        return states

    def observed(self):
        values = {}
        for name, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT" and not name.startswith("scan_out"):
                values[f"port {name}"] = self.value(net)
        for name, (master, pins) in self.netlist.cells.items():
            if is_macro(master):
                for pin, net in pins.items():
                    if not is_output(master, pin) and not pin.endswith("_CLK"):
                        values[f"{name}/{pin}"] = self.value(net)
        return values


# Registers that synthesis named differently are paired by their next state,
# and the pairing is repeated until no more are found.
def pair_registers(old, new):
    aliases = {}
    while True:
        old_next = Simulation(old).next_states()
        new_next = Simulation(new, aliases).next_states()
        added = sorted(set(new_next) - set(old_next) - set(aliases))
        removed = sorted(set(old_next) - set(new_next) - set(aliases.values()))
        by_state = {}
        for name in removed:
            by_state.setdefault(old_next[name], []).append(name)
        paired = 0
        for name in added:
            if len(by_state.get(new_next[name], [])) == 1:
                aliases[name] = by_state[new_next[name]][0]
                paired += 1
        if not paired:
            return aliases, added, removed


def differences(old, new, aliases):
    changed, regated, others = set(), set(), set()
    for bias in BIASES:
        old_simulation = Simulation(old, bias=bias)
        new_simulation = Simulation(new, aliases, bias)
        old_next = old_simulation.next_states()
        new_next = new_simulation.next_states()
        for name, (enable, state) in new_next.items():
            base_name = aliases.get(name, name)
            if base_name in old_next and old_next[base_name][1] != state:
                changed.add(name)
                if old_next[base_name][0] != enable:
                    regated.add(name)
        old_seen = old_simulation.observed()
        new_seen = new_simulation.observed()
        others |= {key for key in set(old_seen) | set(new_seen) if old_seen.get(key) != new_seen.get(key)}
    return changed, regated, sorted(others)


# Every register that reads an added one through logic is taken as changed,
# whatever the patterns show.
def readers(netlist, registers):
    found = set()
    seen = set()
    queue = [netlist.cells[name][1]["Q"] for name in registers]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if is_register(master):
                if pin == "D":
                    found.add(name)
            elif not is_macro(master):
                queue.extend(net for pin, net in pins.items() if is_output(master, pin))
    return found


# CHANGED REGISTERS
synthesized = netlist_of_verilog(arguments.netlist)
base = netlist_of_block()
aliases, added, removed = pair_registers(base, synthesized)
changed, regated, others = differences(base, synthesized, aliases)
changed = sorted(changed | (readers(synthesized, added) - set(added)))
note(f"{len(synthesized.registers())} registers synthesized, {len(base.registers())} in the base, "
      f"{len(aliases)} named differently")
note(f"{len(changed)} registers with a new next state, {len(added)} added, {len(removed)} removed")
for name in added + changed:
    note(f"  {name}")
if removed or regated or others:
    stop(f"not a register patch: {removed[:3]} removed, {regated[:3]} with a new clock enable, {others[:3]} differ")

# CONES
# A cone runs from a register's data input back to registers, macros, ports
# and ties, or to a signal that match() finds in the base.
def cone(netlist, roots, match=None):
    cells, leaves, seen = [], set(), set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            if net not in ("const0", "const1"):
                stop(f"{net} has no driver")
            leaves.add(net)
            continue
        name, pin = driver
        master = netlist.cells[name][0] if name else None
        if name is None or is_register(master) or is_macro(master) or is_tie(master):
            leaves.add(net)
            continue
        if master == clock_gate_cell:
            stop(f"{net} is a gated clock in a data cone")
        if match is not None and net not in roots and match(net) is not None:
            leaves.add(net)
            continue
        cells.append(name)
        pins = netlist.cells[name][1]
        stack.extend(pins[term] for term in pins if not is_output(master, term))
    return cells, leaves


# BASE LOGIC
# A new signal with the function of a net in the old cones is taken from that
# net, so that a new cone ends where it meets logic that the base already has
# (the limited sum ahead of the integrator's hold select). Functions are
# compared on the patterns of every bias, and a signal that the patterns leave
# nearly constant is never matched. Buffered copies give way to the net they
# copy.
def signature(simulations, net):
    return tuple(simulation.value(net) for simulation in simulations)


def is_varied(values):
    ones = sum(bin(value).count("1") for value in values)
    return min(ones, WIDTH * len(values) - ones) >= int(setting("eco_match_min_bits"))


def unbuffered(netlist, net):
    while True:
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return net
        master, pins = netlist.cells[name]
        if not master.startswith("sg13g2_buf_"):
            return net
        net = pins["A"]


old_cells, _ = cone(base, [base.cells[aliases.get(name, name)][1]["D"] for name in changed])
base_simulations = [Simulation(base, bias=bias) for bias in BIASES]
by_function = {}
for name in sorted(set(old_cells)):
    master, pins = base.cells[name]
    for pin, net in sorted(pins.items()):
        if is_output(master, pin):
            values = signature(base_simulations, net)
            if is_varied(values):
                by_function.setdefault(values, unbuffered(base, net))
new_simulations = [Simulation(synthesized, aliases, bias) for bias in BIASES]
found = {}


def match(net):
    if net not in found:
        values = signature(new_simulations, net)
        found[net] = by_function.get(values) if is_varied(values) else None
    return found[net]


roots = [synthesized.cells[name][1]["D"] for name in changed + added]
new_cells, new_leaves = cone(synthesized, roots, match)
base_nets = {plain(net.getName()): net.getName() for net in block.getNets()}
matches = {leaf: base_nets[found[leaf]] for leaf in sorted(new_leaves) if found.get(leaf) is not None}
note(f"the new cones hold {len(new_cells)} cells fed by {len(new_leaves)} signals, "
     f"{len(matches)} of them base nets of the same function")

# BASE STATE
# The cells and connections before the patch, to find what it changed.
def cell_state(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())


def net_pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


cells_before = {inst.getName(): cell_state(inst) for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_SPACER"}
pins_before = {net.getName(): net_pins(net) for net in block.getNets() if not net.isSpecial()}
tcl(f"set_routing_layers -signal {setting('min_route_layer')}-{setting('max_route_layer')} "
    f"-clock {setting('min_route_layer')}-{setting('max_route_layer')}")
adjustments = setting("grt_layer_adjustments").split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("remove_fillers")
tcl("global_route -start_incremental")
instances = {plain(inst.getName()): inst for inst in block.getInsts()}


# POSITIONS AND LOADS
def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def is_diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm))


def source_point(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return center(iterm.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    stop(f"{net.getName()} has no driver")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# A signal is taken from its source's net or from a buffered copy of it: the
# one fewest buffers down that has a load to spare, and of those the nearest.
def copies(net):
    found = [(0, net)]
    queue = [(0, net)]
    seen = {net.getName()}
    while queue:
        depth, current = queue.pop(0)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
                if output is not None and output.getName() not in seen:
                    seen.add(output.getName())
                    found.append((depth + 1, output))
                    queue.append((depth + 1, output))
    return found


crowded = []


def nearest_copy(net, point):
    candidates = copies(net)
    free = [(depth, copy) for depth, copy in candidates if load_count(copy) < max_fanout]
    if not free:
        crowded.append(net.getName())
        return min(candidates, key=lambda candidate: load_count(candidate[1]))[1]
    return min(free, key=lambda candidate: (candidate[0], distance(source_point(candidate[1]), point)))[1]


def base_source(net):
    if net in matches:
        return block.findNet(matches[net])
    name, pin = synthesized.driver[net]
    if name is None:
        return block.findBTerm(pin).getNet()
    iterm = instances[aliases.get(name, name)].findITerm(pin)
    if iterm is None:
        stop(f"{aliases.get(name, name)} has no pin {pin}")
    return iterm.getNet()


# SWEEP
# The changed registers leave their old data nets, and every gate that then
# drives nothing goes, back to the registers.
swept = []
dead = []
kept = set(matches.values())
for name in changed:
    iterm = instances[aliases.get(name, name)].findITerm("D")
    dead.append(iterm.getNet().getName())
    iterm.disconnect()
while dead:
    net = block.findNet(dead.pop())
    if net is None or net.getName() in kept or load_count(net) or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if is_diode(iterm) or not (is_register(master) or is_macro(master) or master == clock_gate_cell):
            dead.extend(term.getNet().getName() for term in inst.getITerms()
                        if term.isInputSignal() and term.getNet() is not None and not term.getNet().isSpecial())
            if not is_diode(iterm):
                swept.append(inst.getName())
            odb.dbInst_destroy(inst)
    if not net.getITerms():
        odb.dbNet_destroy(net)
note(f"{len(swept)} cells swept from the old cones")

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, found by
# relaxation with the registers and sources of the base held in place.
# A source far from every changed register that it feeds does not pull the
# cone towards it, so the logic stays beside the registers and only the
# source's own signal crosses the distance, through a tap.
anchor_distance = float(setting("eco_anchor_distance")) * dbu
nearest_register = {}
for name in changed:
    point = center(instances[aliases.get(name, name)])
    for leaf in cone(synthesized, [synthesized.cells[name][1]["D"]], match)[1]:
        if leaf in ("const0", "const1") or synthesized.driver[leaf][0] in added:
            continue
        gap = distance(source_point(base_source(leaf)), point)
        nearest_register[leaf] = min(gap, nearest_register.get(leaf, gap))
remote = {leaf for leaf, gap in nearest_register.items() if gap > anchor_distance}
note(f"{len(remote)} sources further than {setting('eco_anchor_distance')} um from the registers they feed")
nodes = set(new_cells) | set(added)
members = {}
for node in nodes:
    for net in synthesized.cells[node][1].values():
        members.setdefault(net, set()).add(node)
anchors = {}
for net in members:
    name, pin = synthesized.driver.get(net, (None, None))
    points = []
    if net in new_leaves and net not in ("const0", "const1") and net not in remote and name not in nodes:
        points.append(source_point(base_source(net)))
    for load, pin in synthesized.loads.get(net, []):
        if load in changed and pin == "D":
            points.append(center(instances[aliases.get(load, load)]))
    anchors[net] = points


def relax(positions, held):
    for _ in range(200):
        for node in sorted(nodes - set(held)):
            targets = []
            for net in synthesized.cells[node][1].values():
                points = anchors[net] + [positions[other] for other in members[net] if other != node]
                if points:
                    targets.append(mean(points))
            if targets:
                positions[node] = mean(targets)


start = mean([point for points in anchors.values() for point in points])
positions = {node: start for node in nodes}
relax(positions, {})

# NEW REGISTERS
# An added register joins the leaf of its own clock (as synthesis gated it)
# nearest the PI engine whose driver has a load to spare, and is placed among
# that leaf's registers. It enters the scan chain in front of the nearest of
# them, so the shift path keeps its clock and the hold delay that the path
# already has.
engine = mean([center(inst) for name, inst in instances.items()
               if fnmatch.fnmatchcase(name, setting("pi_pattern")) and is_register(inst.getMaster().getName())])
chain_lists = {}
with open(arguments.chains) as table:
    header = table.readline()
    for line in table:
        fields = line.split()
        chain_lists[int(fields[0])] = fields
placements = []
for name in added:
    master, pins = synthesized.cells[name]
    siblings = [load for load, pin in synthesized.loads[pins["CLK"]] if pin == "CLK" and load != name
                and is_register(synthesized.cells[load][0])]
    leaves = {instances[aliases.get(load, load)].findITerm("CLK").getNet() for load in siblings}
    leaves = [net for net in leaves if load_count(net) < max_fanout]
    if not leaves:
        stop(f"no clock leaf of {name} has a load to spare")

    def sinks(net):
        return [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]

    leaf = min(leaves, key=lambda net: distance(mean([center(inst) for inst in sinks(net)]), engine))
    positions[name] = mean([center(inst) for inst in sinks(leaf)])
    scan_master = master.replace("sg13g2_dfr", "sg13g2_sdfr")
    register = odb.dbInst_create(block, db.findMaster(scan_master), name)
    instances[name] = register
    placements.append((register, positions[name]))
    register.findITerm("CLK").connect(leaf)
    output = odb.dbNet_create(block, pins["Q"])
    register.findITerm("Q").connect(output)

    resets = {instances[aliases.get(load, load)].findITerm("RESET_B").getNet()
              for load, pin in synthesized.loads[pins["RESET_B"]] if pin == "RESET_B" and load != name}
    resets = [net for net in resets if load_count(net) < max_fanout]
    if not resets:
        stop(f"no reset net of {name} has a load to spare")
    register.findITerm("RESET_B").connect(min(resets, key=lambda net: distance(source_point(net), positions[name])))

    # scan: in front of the nearest register of the leaf
    following = min((inst for inst in sinks(leaf) if inst.findITerm("SCD") is not None),
                    key=lambda inst: distance(center(inst), positions[name]))
    shift_in = following.findITerm("SCD").getNet()
    following.findITerm("SCD").disconnect()
    register.findITerm("SCD").connect(shift_in)
    following.findITerm("SCD").connect(output)
    register.findITerm("SCE").connect(following.findITerm("SCE").getNet())
    net = shift_in
    previous = None
    while True:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            chain = int(re.match(r"scan_in\[(\d+)\]", ports[0]).group(1))
            break
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getInst()
        if driver.findITerm("SCD") is not None:
            previous = previous or driver
            net = driver.findITerm("SCD").getNet()
        else:
            net = next(iterm for iterm in driver.getITerms() if iterm.isInputSignal()).getNet()
    fields = chain_lists[chain]
    fields[2] = str(int(fields[2]) + 1)
    if previous is None:
        fields[3] = register.getName()
    note(f"{name} on clock leaf {leaf.getName()} ({load_count(leaf) - 1} loads before), "
          f"scan chain {chain} between {previous.getName() if previous else 'scan_in'} and {following.getName()}")
relax(positions, added)

# The cell that drives a changed register's data pin goes beside the register,
# where the loop's paths end, and the cells behind it relax again. Held at the
# mean of the select's 32 loads instead, the integrator's hold select left two
# wire buffers ahead of each data pin (0.38 ns).
last_cells = []
for name in changed:
    driver = synthesized.driver.get(synthesized.cells[name][1]["D"], (None, None))[0]
    if driver in nodes:
        positions[driver] = center(instances[aliases.get(name, name)])
        last_cells.append(driver)
relax(positions, list(added) + last_cells)

# NEW CONES
mapped = {pins["Q"]: instances[name].findITerm("Q").getNet() for name in added
          for pins in [synthesized.cells[name][1]]}
for name in new_cells:
    master, pins = synthesized.cells[name]
    pin, net = next((pin, net) for pin, net in pins.items() if is_output(master, pin))
    mapped[net] = odb.dbNet_create(block, f"eco_net{name}")
base_loads = {}
for name in new_cells:
    master, pins = synthesized.cells[name]
    inst = odb.dbInst_create(block, db.findMaster(master), f"eco{name}")
    instances[name] = inst
    placements.append((inst, positions[name]))
    for pin, net in pins.items():
        if net in mapped:
            inst.findITerm(pin).connect(mapped[net])
        elif net in ("const0", "const1"):
            tie_master, tie_pin = setting("tie_high" if net == "const1" else "tie_low").split()
            tie = odb.dbInst_create(block, db.findMaster(tie_master), f"eco_tie_{name}_{pin}")
            placements.append((tie, positions[name]))
            tie_net = odb.dbNet_create(block, f"eco_tie_net_{name}_{pin}")
            tie.findITerm(tie_pin).connect(tie_net)
            inst.findITerm(pin).connect(tie_net)
        else:
            base_loads.setdefault(net, []).append((inst.findITerm(pin), positions[name]))
for name in added:
    net = synthesized.cells[name][1]["D"]
    if net in mapped:
        instances[name].findITerm("D").connect(mapped[net])
    else:
        base_loads.setdefault(net, []).append((instances[name].findITerm("D"), positions[name]))

# TAPS
# A base signal whose new loads lie far from its source (the LOPS flags sit
# in the configuration block, across the southern channel from the PI
# engine), or would take its net over the fanout limit, is taken through a
# buffer beside the source. The base net then gains one short branch, and
# the new net behind the buffer is left to the repair below, which cannot
# buffer a net that has held cells on it.
tap_master = db.findMaster(setting("eco_tap_cell"))
tap_distance = float(setting("eco_tap_distance")) * dbu
taps = 0
for net, loads in sorted(base_loads.items()):
    point = mean([position for _, position in loads])
    source = nearest_copy(base_source(net), point)
    if distance(source_point(source), point) <= tap_distance and load_count(source) + len(loads) <= max_fanout:
        for iterm, _ in loads:
            iterm.connect(source)
        continue
    taps += 1
    tap = odb.dbInst_create(block, tap_master, f"eco_tap_{taps}")
    placements.append((tap, source_point(source)))
    tap.findITerm("A").connect(source)
    tap_net = odb.dbNet_create(block, f"eco_tap_net_{taps}")
    tap.findITerm("X").connect(tap_net)
    for iterm, _ in loads:
        iterm.connect(tap_net)
note(f"{taps} base signals taken through a buffer beside their source")
for name in changed:
    instances[aliases.get(name, name)].findITerm("D").connect(mapped[synthesized.cells[name][1]["D"]])
for inst, (x, y) in placements:
    inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")
tcl("global_connect")
note(f"{len(placements)} cells added, {len(crowded)} connections to nets without a spare load")

# CHECK
# The patched database must now give every register the next state of the
# new netlist.
left, _, others = differences(netlist_of_block(), synthesized, aliases)
if left or others:
    stop(f"after the patch {len(left)} registers and {len(others)} outputs still differ, {sorted(left)[:3]} first")
note(f"after the patch every register and output agrees with {arguments.netlist}")

# LEGALIZATION
# Base cells are locked, so that only the new and resized cells move, apart
# from the base's logic cells right beside a new cell. Locked everywhere, the
# base made the legaliser carry the repair's buffers up to 120 um from where
# repair had timed them (0.4 ns of the loop's slack a round on flow_14b).
# Registers and the clock tree stay where they are.
def new_instances():
    return {inst.getName() for inst in block.getInsts()} - set(cells_before)


def clock_cells():
    found = set()
    queue = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getName() in setting("eco_clock_ports").split()]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal() or is_register(master) or is_macro(master) or inst.getName() in found:
                continue
            found.add(inst.getName())
            queue.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
    return found


clock_tree = clock_cells()
free_distance = int(float(setting("eco_free_distance")) * dbu)


def legalize():
    new_names = new_instances()
    bins = set()
    for name in new_names:
        x, y = center(block.findInst(name))
        bins.add((x // free_distance, y // free_distance))
    near = set()
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        if name not in cells_before or name in clock_tree or is_register(master) or is_macro(master):
            continue
        x, y = center(inst)
        column, row = x // free_distance, y // free_distance
        if any((column + i, row + j) in bins for i in (-1, 0, 1) for j in (-1, 0, 1)):
            near.add(name)
    locked = [inst for inst in block.getInsts()
              if inst.getName() not in new_names and inst.getName() not in near
              and inst.getMaster().getName() == cells_before.get(inst.getName(), ("",))[0]
              and inst.getPlacementStatus() == "PLACED"]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    try:
        tcl("detailed_placement")
        legal = True
    except RuntimeError as error:
        note(f"legalization with the base locked failed ({error}), legalizing again with the base free")
        legal = False
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    if not legal:
        tcl("detailed_placement")
    try:
        tcl("check_placement -verbose")
    except RuntimeError as error:
        stop(f"placement is not legal: {error}")


legalize()

# REPAIR OF THE NEW NETS
# Synthesis leaves fanout and wire length to the flow (a one-hot select
# drives 32 gates, and the LOPS flags lie far from the PI engine), so the new
# nets are buffered and their cells sized here, on the legal placement,
# while every base cell and every unchanged net is held by dont_touch.
def changed_nets():
    return {net.getName(): net for net in block.getNets()
            if not net.isSpecial() and pins_before.get(net.getName()) != net_pins(net)}


def loop_slack(source="placement"):
    tcl(f"estimate_parasitics -{source}")
    tcl(f"set out {arguments.out}")
    tcl("source flow/report_loop.tcl")
    return float(tcl("get_property [lindex [find_timing_paths -to $loop_ends -path_delay max -corner slow] 0] slack"))


# The changed registers stay free, so that their new data nets can be
# buffered up to the pin.
patched = {instances[aliases.get(name, name)].getName() for name in changed}
tcl("set ::clock_tree_built 1")
tcl("read_constraints $flow_sdc")
tcl(f"set_max_transition {setting('eco_repair_max_slew')} [current_design]")
note(f"integrator loop {loop_slack():.3f} ns with placement parasitics, before repair")
added_before = len(new_instances())
def hold_base():
    held = [inst for inst in block.getInsts()
            if inst.getName() in cells_before and inst.getName() not in patched and not inst.isDoNotTouch()]
    for inst in held:
        inst.setDoNotTouch(True)

    # A changed net that still reaches a held cell is held too.
    patch_nets = changed_nets()
    nets = [net for net in block.getNets() if not net.isSpecial() and not net.isDoNotTouch()
            and (net.getName() not in patch_nets or any(iterm.getInst().isDoNotTouch() for iterm in net.getITerms()))]
    for net in nets:
        net.setDoNotTouch(True)
    return held + nets


# A repair that stops part way keeps what it did, and the run goes on.
def repair(command):
    try:
        tcl(command)
    except RuntimeError as error:
        note(f"{command.split()[0]} stopped: {error}")


def release(held):
    for item in held:
        item.setDoNotTouch(False)


setup_repair = (f"repair_timing -setup -skip_pin_swap -setup_margin {setting('eco_setup_margin')} -repair_tns 100 "
                f"-max_passes {setting('eco_setup_passes')}")
for round in range(int(setting("eco_repair_rounds"))):
    held = hold_base()
    repair("repair_design")
    repair(setup_repair)
    release(held)
    legalize()
    note(f"integrator loop {loop_slack():.3f} ns with placement parasitics, after repair round {round + 1}")

# Legalization moves the repair's buffers off the base cells, and the last
# round's loss is taken back by sizing alone, which moves cells far less.
held = hold_base()
repair(f"{setup_repair} -skip_buffering -skip_gate_cloning")
release(held)
legalize()
note(f"integrator loop {loop_slack():.3f} ns with placement parasitics, after sizing")
buffers = len(new_instances()) - added_before
note(f"{buffers} buffers added on the new nets")
if arguments.trial:
    sys.exit(0)

def base_changes():
    moved, resized = [], []
    for name, state in cells_before.items():
        inst = block.findInst(name)
        if inst is None:
            continue
        if inst.getMaster().getName() != state[0]:
            resized.append(name)
        elif cell_state(inst) != state:
            moved.append(name)
    return moved, resized


# Every net with a new, moved or resized cell on it, or whose pins changed,
# loses its routed wire and is routed again.
def route_changes(report):
    moved, resized = base_changes()
    touched = {}
    rerouted_cells = new_instances() | set(moved) | set(resized)
    for inst in block.getInsts():
        if inst.getName() in rerouted_cells:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and not net.isSpecial():
                    touched[net.getName()] = net
    touched.update(changed_nets())
    for net in touched.values():
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    tcl(f"global_route -end_incremental -congestion_report_file {report}")
    overflow = 0
    if os.path.exists(report):
        with open(report) as lines:
            overflow = sum(int(count) for count in re.findall(r"overflow:(\d+)", lines.read()))
    if overflow:
        stop(f"the incremental global route overflows ({overflow})")
    return touched


route_changes(f"{arguments.out}/congestion_placed.rpt")

# REPAIR ON THE GLOBAL ROUTE
# Placement parasitics miss the detours around the SRAM strips, which no
# signal crosses below Metal5. On flow_14b a LOPS select net estimated at
# 78 fF was extracted at 221 fF, and the loop lost 1.7 ns from its placed
# figure. The new nets are therefore repaired once more on the global
# route's parasitics, as the flow's global-route stage repairs.
note(f"integrator loop {loop_slack('global_routing'):.3f} ns with global-route parasitics, before repair")
tcl("global_route -start_incremental")
held = hold_base()
repair("repair_design")
repair(setup_repair)
repair("repair_design")
release(held)
legalize()
touched = route_changes(f"{arguments.out}/congestion.rpt")
note(f"integrator loop {loop_slack('global_routing'):.3f} ns with global-route parasitics, after repair")
note(f"{len(new_instances()) - added_before} buffers added on the new nets in all")

moved, resized = base_changes()
placed = sum(1 for state in cells_before.values() if not db.findMaster(state[0]).isBlock())
share = 100.0 * len(moved) / placed
note(f"{len(moved)} base cells moved ({share:.3f}% of {placed}), {len(resized)} resized")
if share > float(setting("eco_move_limit")):
    stop(f"more than {setting('eco_move_limit')}% of the base cells moved")
note(f"{len(touched)} nets to route again, global route overflow 0")

# ROUTE
tcl(f"filler_placement {{{setting('fill_cells')}}}")
tcl("global_connect")
tcl("source flow/wire_check.tcl")
unreadable = int(tcl("""
set unreadable [nonorthogonal_nets [ord::get_db_block]]
foreach net $unreadable {
  odb::dbWire_destroy [$net getWire]
}
llength $unreadable
"""))
note(f"{unreadable} routed wires the detailed router cannot read, removed before routing")
tcl(f"set_thread_count {setting('eco_route_threads')}")
tcl(f"detailed_route -output_drc {arguments.out}/drc.rpt -droute_end_iter {setting('route_end_iteration')} -verbose 1")
tcl("global_connect")
with open(f"{arguments.out}/drc.rpt") as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
note(f"{violations} router violations")

# Antennas are repaired in a session of their own (eco/antennas.tcl), which
# starts from the routed database written here.
tcl(f"write_db {arguments.out}/routed.odb")
with open(f"{arguments.out}/scan_chains.txt", "w") as table:
    table.write(header)
    for chain in sorted(chain_lists):
        table.write("{:<6s} {:<9s} {:>8s}  {:<40s} {}\n".format(*chain_lists[chain]))
with open(f"{arguments.out}/summary.rpt", "w") as report:
    report.write("\n".join(notes) + "\n")
