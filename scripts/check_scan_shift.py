import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate-level netlist (.v) or database (.odb)")
parser.add_argument("--chains", help="chain list written by the scan stitch")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
failures = []


def tcl(command):
    return design.evalTclString(command)


def setting(name):
    return tcl(f"set {name}")


def fail(message):
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


for settings in ("kit", "scan", "final"):
    tcl(f"source flow/settings/{settings}.tcl")
os.makedirs(arguments.out, exist_ok=True)

# READ
if not os.path.exists(arguments.design):
    sys.exit(f"check_scan_shift: {arguments.design} does not exist")
if arguments.design.endswith(".odb"):
    tcl(f"read_db {arguments.design}")
    tcl(f"write_verilog -remove_cells {{{setting('verilog_skip_cells')}}} {arguments.out}/ces.v")
else:
    for lef in [setting("tech_lef"), setting("cell_lef")] + setting("macro_lefs").split():
        tcl(f"read_lef {lef}")
    tcl(f"read_verilog {arguments.design}")
    tcl(f"link_design {setting('top')}")
block = design.getBlock()

# The scan path may pass through buffers, inverters and hold delay cells.
through = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def is_scan_register(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def is_inverter(inst):
    return inst.getMaster().getName().startswith("sg13g2_inv_")


def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def scan_loads(net, inverted):
    found, seen, queue = [], set(), [(net, inverted)]
    while queue:
        current, parity = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_register(inst) and iterm.getMTerm().getName() == "SCD":
                found.append(("register", inst, parity))
            elif inst.getMaster().getName().startswith(through):
                queue.append((output_of(inst).getNet(), parity ^ is_inverter(inst)))
    return found


# CLOCK ROOTS
roots = {}


def clock_root(net):
    path = []
    parity = 0
    root = None
    while net is not None:
        if net.getName() in roots:
            root, tail = roots[net.getName()]
            parity ^= tail
            break
        path.append((net.getName(), parity))
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            root = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(through):
            parity ^= is_inverter(inst)
            net = inst.findITerm("A").getNet()
        else:
            break
    for name, before in path:
        roots[name] = (root, parity ^ before)
    return root, parity


# CHAINS
chain_count = int(setting("scan_chains"))
ref_chain = int(setting("scan_ref_chain"))
scan_registers = [inst for inst in block.getInsts() if is_scan_register(inst)]
on_chain = set()
traced = {}
for chain in range(chain_count):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    parity = 0
    members = []
    complete = False
    if net is None:
        fail(f"scan_in[{chain}] is missing or unconnected")
    while net is not None:
        found = scan_loads(net, parity)
        registers = [item for item in found if item[0] == "register"]
        ends = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
        if len(registers) + len(ends) != 1:
            fail(f"chain {chain} breaks or forks after {len(members)} registers")
            break
        if ends:
            _, port, parity = ends[0]
            if port != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {port}")
            complete = True
            break
        _, register, parity = registers[0]
        if register.getName() in on_chain:
            fail(f"chain {chain} meets {plain(register.getName())} a second time")
            break
        on_chain.add(register.getName())
        members.append(register)
        net = register.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {chain} breaks at the open output of {plain(register.getName())}")

    expected = "ref_clk" if chain == ref_chain else "core_clk"
    for register in members:
        root, inverted = clock_root(register.findITerm("CLK").getNet())
        if root != expected or inverted:
            fail(f"chain {chain} holds {plain(register.getName())} on "
                 f"{'an inverted ' if inverted else ''}{root or 'no clock'}, not {expected}")
            break
    traced[chain] = (members, parity, expected, complete)

stray = len(scan_registers) - len(on_chain)
if stray:
    first = next(plain(inst.getName()) for inst in scan_registers if inst.getName() not in on_chain)
    fail(f"{stray} scan registers are on no chain, {first} first")

# CHAIN LIST FROM THE STITCH
if arguments.chains:
    listed = {}
    with open(arguments.chains) as table:
        for line in table.readlines()[1:]:
            fields = line.split()
            if len(fields) == 5:
                listed[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[4]))
    if sorted(listed) != list(range(chain_count)):
        fail(f"{arguments.chains} lists chains {sorted(listed)}")
    for chain, (clock, length, first, last) in sorted(listed.items()):
        members, _, expected, complete = traced.get(chain, ([], 0, "", False))
        if not complete:
            continue
        names = [plain(inst.getName()) for inst in members]
        if clock != expected or length != len(names):
            fail(f"chain {chain} is {len(names)} long on {expected}, listed {length} on {clock}")
        elif names[0] != first or names[-1] != last:
            fail(f"chain {chain} runs {names[0]} to {names[-1]}, listed {first} to {last}")

# SIMULATION ARGUMENTS
with open(f"{arguments.out}/plusargs", "w") as plusargs:
    for chain, (members, parity, _, _) in sorted(traced.items()):
        plusargs.write(f"+length{chain}={len(members)} +invert{chain}={parity}\n")
with open(f"{arguments.out}/chains.txt", "w") as table:
    for chain, (members, _, _, _) in sorted(traced.items()):
        for position, inst in enumerate(members):
            table.write(f"{chain} {position} {inst.getName()}\n")

# VERDICT
for chain, (members, parity, expected, complete) in sorted(traced.items()):
    state = "complete" if complete else "broken"
    print(f"chain {chain}: {len(members)} registers on {expected}, {state}{', inverted' if parity else ''}")
for message in failures:
    print(f"FAIL {message}")
print("check_scan_shift trace: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
