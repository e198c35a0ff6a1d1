# Sizes of the clock-gate enable groups in a synthesized netlist. With --final
# and --power, sign-off's power of the gates, their subtrees and balance cells
# and their registers, for the groups below --split registers and for the rest.

import argparse
import collections
import re

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BINS = [(4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 15), (16, 31), (32, 63), (64, 127), (128, 10**6)]


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for master, name, body in CELL.findall(netlist.read()):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            cells[name.replace("\\", "")] = (master, pins)
    return cells


def is_register(master):
    return master.startswith(("sg13g2_dfr", "sg13g2_sdfr"))


def enable_groups(cells):
    gated = {pins["GCLK"]: name for name, (master, pins) in cells.items() if "slgcp" in master}
    groups = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if is_register(master) and pins.get("CLK") in gated:
            groups[gated[pins["CLK"]]].append(name)
    return groups


def is_inferred(gate):
    # Gates from the RTL's ces_clock_gate keep its cell name.
    return not gate.endswith("gate_cell")


def print_sizes(cells, groups):
    registers = sum(1 for master, _ in cells.values() if is_register(master))
    print(f"registers {registers}, clock gates {len(groups)}, "
          f"gated registers {sum(len(m) for m in groups.values())}")
    print(f"{'size':>9} {'gates':>6} {'registers':>10} {'inferred':>9} {'registers':>10}")
    for low, high in BINS:
        within = [(gate, len(m)) for gate, m in groups.items() if low <= len(m) <= high]
        inferred = [size for gate, size in within if is_inferred(gate)]
        label = str(low) if low == high else f"{low}-{high}" if high < 10**6 else f"{low}+"
        print(f"{label:>9} {len(within):>6} {sum(size for _, size in within):>10} "
              f"{len(inferred):>9} {sum(inferred):>10}")


def print_power(groups, final, power_file, split):
    size_of = {name: len(members) for members in groups.values() for name in members}
    power = {}
    with open(power_file) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[5])

    # NET LOADS AND DRIVERS
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append(name)
            elif pin in ("X", "Y", "GCLK", "Q"):
                driver[net] = name

    classes = {label: collections.defaultdict(set) for label in ("small", "large")}
    for name, (master, pins) in final.items():
        if "slgcp" not in master:
            continue
        subtree, registers, stack = [], [], [pins["GCLK"]]
        while stack:
            net = stack.pop()
            for load in loads[net]:
                load_master, load_pins = final[load]
                if ("buf" in load_master or "dlygate" in load_master) and load_pins.get("A") == net:
                    subtree.append(load)
                    stack.append(load_pins["X"])
                elif is_register(load_master) and load_pins.get("CLK") == net:
                    registers.append(load)
        balance, net = [], pins["CLK"]
        while net in driver and driver[net].startswith("clock_balance") and len(loads[net]) == 1:
            balance.append(driver[net])
            net = final[driver[net]][1]["A"]
        sizes = {size_of.get(register) for register in registers}
        if len(sizes) != 1 or None in sizes:
            print(f"gate {name}: registers of several groups or none")
            continue
        group = classes["small" if sizes.pop() < split else "large"]
        group["gates"].add(name)
        group["subtree cells"].update(subtree)
        group["balance cells"].update(balance)
        group["registers"].update(registers)

    grouped = set().union(*(group["registers"] for group in classes.values()))
    free = [name for name, (master, _) in final.items() if is_register(master) and name not in grouped]
    print(f"sign-off power, total {sum(power.values()) * 1e3:.2f} mW")
    for label, group in classes.items():
        title = f"groups below {split}" if label == "small" else f"groups of {split} or more"
        for kind in ("gates", "subtree cells", "balance cells", "registers"):
            members = group[kind]
            total = sum(power.get(member, 0.0) for member in members) * 1e3
            print(f"{title:>20} {kind:>14} {len(members):>6} {total:8.3f} mW")
        mean = sum(power.get(member, 0.0) for member in group["registers"]) / len(group["registers"])
        print(f"{title:>20} {'register mean':>14} {mean * 1e6:15.3f} uW")
    mean = sum(power.get(member, 0.0) for member in free) / len(free)
    print(f"{'free registers':>20} {'register mean':>14} {len(free):>6} {mean * 1e6:8.3f} uW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--final", help="routed netlist of the same synthesis")
    parser.add_argument("--power", help="sign-off's power/instances.tsv for the routed netlist")
    parser.add_argument("--split", type=int, default=8)
    args = parser.parse_args()
    cells = read_netlist(args.netlist)
    groups = enable_groups(cells)
    print_sizes(cells, groups)
    if args.final and args.power:
        print_power(groups, read_netlist(args.final), args.power, args.split)


if __name__ == "__main__":
    main()
