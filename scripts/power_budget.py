"""Sign-off power of a final netlist by class of cell.

Reads sign-off's power/instances.tsv, the final netlist, the synthesized
netlist and, where given, the stage that first held each cell
(scripts/cell_origin.py). Clock cells are found by walking the clock nets from
the ports through buffers, delay cells, inverters and clock gates.
"""

import argparse
import collections
import csv
import sys

from enable_groups import read_netlist

CLOCK_PORTS = ("core_clk", "ref_clk")


def is_register(master):
    return master.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dllr"))


def walk_clocks(cells):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append((name, pin))
    found = {}
    stack = [(port, False) for port in CLOCK_PORTS]
    while stack:
        net, gated = stack.pop()
        for name, pin in loads[net]:
            if name in found:
                continue
            master, pins = cells[name]
            if is_register(master) and pin == "CLK":
                found[name] = ("register", gated)
            elif "slgcp" in master and pin == "CLK":
                found[name] = ("gate", gated)
                stack.append((pins["GCLK"], True))
            elif pin == "A" and ("buf" in master or "dlygate" in master or "inv" in master):
                found[name] = ("clock cell", gated)
                output = pins.get("X", pins.get("Y"))
                if output:
                    stack.append((output, gated))
    return found


def classify(name, master, clock, synth_names):
    if master.startswith("RM_"):
        return "SRAMs"
    if "antenna" in master:
        return "antenna diodes"
    if "fill" in master or "decap" in master or "tap" in master.lower():
        return "fill and taps"
    if name in clock:
        kind, gated = clock[name]
        unit = name.split(".")[0] if "." in name else "top"
        if kind == "register":
            return f"registers {'gated' if gated else 'free'}, {unit}"
        if kind == "gate":
            return "clock gates"
        if name.startswith(("clock_trunk_", "clock_tile_")):
            return "clock trunk and tile taps"
        if name.startswith("clkload"):
            return "dummy loads"
        if name.startswith(("clock_balance_", "sram_clock_")):
            return "balance cells and SRAM clock taps"
        return "gated subtrees" if gated else "tile trees"
    if is_register(master):
        return "registers, off the clock walk"
    if name.startswith(("sram_dout_", "sram_input_")):
        return "SRAM pin drivers"
    if name in synth_names:
        return "logic"
    if "dlygate" in master or name.startswith(("hold", "scan_hold_")):
        return "hold cells"
    if "buf" in master or "inv" in master:
        return "repair buffers"
    return "unassigned"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--origin", help="TSV of scripts/cell_origin.py")
    args = parser.parse_args()

    power = {}
    with open(args.power) as table:
        header = next(table).rstrip("\n").split("\t")
        if len(header) < 6:
            sys.exit(f"power_budget: unexpected header in {args.power}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[5])
    if not power:
        sys.exit(f"power_budget: {args.power} holds no instances")
    final = read_netlist(args.final)
    synth_names = set(read_netlist(args.synth))
    clock = walk_clocks(final)
    origin = {}
    if args.origin:
        with open(args.origin) as table:
            origin = {row["cell"]: row["stage"] for row in csv.DictReader(table, delimiter="\t")}

    missing = [name for name in power if name not in final]
    classes = collections.defaultdict(lambda: [0, 0.0])
    repair = collections.defaultdict(lambda: [0, 0.0])
    for name, watts in power.items():
        if name not in final:
            continue
        master = final[name][0]
        label = classify(name, master, clock, synth_names)
        classes[label][0] += 1
        classes[label][1] += watts * 1e3
        if label in ("repair buffers", "hold cells", "unassigned", "antenna diodes", "SRAM pin drivers"):
            key = (label, origin.get(name, "unknown"))
            repair[key][0] += 1
            repair[key][1] += watts * 1e3

    total = sum(power.values()) * 1e3
    print(f"{'class':45} {'cells':>7} {'mW':>9}")
    for label in sorted(classes, key=lambda key: -classes[key][1]):
        count, milliwatts = classes[label]
        print(f"{label:45} {count:7d} {milliwatts:9.3f}")
    print(f"{'total':45} {sum(count for count, _ in classes.values()):7d} {total:9.3f}")
    if missing:
        print(f"{len(missing)} instances of the power report are not in the netlist, {sum(power[name] for name in missing) * 1e3:.3f} mW")
    print()
    print(f"{'inserted cells by stage':45} {'cells':>7} {'mW':>9}")
    for (label, stage), (count, milliwatts) in sorted(repair.items()):
        print(f"{label + ', ' + stage:45} {count:7d} {milliwatts:9.3f}")


if __name__ == "__main__":
    main()
