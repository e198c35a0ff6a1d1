"""Hold fraction of the free registers of a synthesized netlist over the bench's runs.

The bench is built by Verilator with a VCD of the design bound in, each run of
design.json is made in its order, and every free register is paired with its
RTL bit by name. A register holds in a cycle of its clock when its bit does not
change. Groups are the RTL registers (unit.signal).
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_groups  # noqa: E402

SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
DUMP_MODULE = """module activity_dump;
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(0, ces_tb.dut);
  end
endmodule

bind ces_tb activity_dump activity ();
"""
REGISTER = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_")
CLOCKS = ("core_clk", "ref_clk")


def free_registers(netlist):
    cells = enable_groups.read_netlist(netlist)
    gated = {name for members in enable_groups.enable_groups(cells).values() for name in members}
    free = {}
    for name, (master, pins) in cells.items():
        if not enable_groups.is_register(master) or name in gated:
            continue
        match = REGISTER.match(name)
        signal, bit = match.group(1), int(match.group(2)) if match.group(2) else 0
        free[name] = (signal, bit, pins["CLK"])
    return free


def build(out, design, jobs):
    os.makedirs(out, exist_ok=True)
    models = os.path.join(os.environ["PDK_ROOT"], SRAM_MODELS)
    with open(os.path.join(out, "activity_dump.sv"), "w") as dump:
        dump.write(DUMP_MODULE.format(vcd=os.path.join(out, "run.vcd")))
    # Verilator 5.046 stops with an internal error in V3Localize on the bench's
    # clock task when tracing is on, and -O0 avoids that pass.
    command = ["verilator", "--binary", "--timing", "--trace", "-O0", "--trace-max-array", "4096",
               "--trace-max-width", "4096", "-Wno-fatal", "-j", str(jobs),
               "-DFUNCTIONAL", "--top-module", design["bench"]["top"], "--Mdir", os.path.join(out, "obj"),
               "-o", "../ces_trace", "-Irtl",
               os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(models, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
               os.path.join(models, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
               "tb/models/sg13g2_slgcp_1.v", *design["files"], *design["bench"]["files"],
               os.path.join(out, "activity_dump.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    return os.path.join(out, "ces_trace")


def read_vcd(path, wanted, word_widths):
    """Per-bit and per-word change counts of the wanted bits, and rising edges of the clocks.

    An element of an unpacked array is its own VCD variable (e_path[3]) and is
    taken to hold the bits [3 * width +: width] of the netlist's flat vector. A
    packed array is one variable, and word_widths splits it into its words.
    """
    ids = collections.defaultdict(list)
    scope = []
    offsets = collections.Counter()
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                lsb = 0
                if len(words) > 6 and words[5].startswith("["):
                    lsb = int(words[5].strip("[]").split(":")[-1])
                if scope[:2] != ["ces_tb", "dut"]:
                    continue
                base = re.sub(r"(\[\d+\])+$", "", name)
                path_name = ".".join(scope[2:] + [base])
                if path_name in CLOCKS:
                    ids[code].append((path_name, 0, 0, 1))
                elif path_name in wanted:
                    if base != name:
                        lsb = offsets[path_name]
                        offsets[path_name] += width
                    step = word_widths.get(path_name, width)
                    for shift in range(0, width, step):
                        low = lsb + shift
                        mask = sum(1 << (bit - low) for bit in wanted[path_name] if low <= bit < low + step)
                        if mask:
                            ids[code].append((path_name, shift, low, mask))
            elif words[0] == "$enddefinitions":
                break

        # Values at time 0 are the start state, not changes.
        value = {code: 0 for code in ids}
        toggles = collections.defaultdict(collections.Counter)
        words_changed = collections.Counter()
        edges = collections.Counter()
        started = False
        for line in vcd:
            if line[0] == "#":
                started = started or int(line[1:]) > 0
                continue
            if line[0] == "$":
                continue
            if line[0] == "b":
                bits, code = line[1:].split()
            else:
                bits, code = line[0], line[1:].strip()
            if code not in ids:
                continue
            new = int(bits.replace("x", "0").replace("z", "0"), 2)
            changed = new ^ value[code]
            value[code] = new
            if not started:
                continue
            for name, shift, lsb, mask in ids[code]:
                if name in CLOCKS:
                    if new & 1:
                        edges[name] += 1
                    continue
                rest = (changed >> shift) & mask
                if rest:
                    words_changed[(name, lsb)] += 1
                counts = toggles[name]
                while rest:
                    low = rest & -rest
                    counts[low.bit_length() - 1 + lsb] += 1
                    rest ^= low
        seen = {(name, lsb, bin(mask).count("1")) for entries in ids.values() for name, _, lsb, mask in entries
                if name not in CLOCKS}
    return toggles, words_changed, edges, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist whose free registers are counted")
    parser.add_argument("--out", default="build/activity")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tsv", help="per-group table for every run")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--word", action="append", default=[], metavar="GROUP=WIDTH",
                        help="word width of a packed array, for the word hold")
    args = parser.parse_args()

    design = json.load(open("design.json"))
    free = free_registers(args.netlist)
    wanted = collections.defaultdict(set)
    for signal, bit, _ in free.values():
        wanted[signal].add(bit)
    word_widths = {group: int(width) for group, width in (word.split("=") for word in args.word)}
    binary = build(args.out, design, args.jobs)
    period = design["clocks"][0]["period_ns"]

    # RUNS
    per_run = {}
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        vcd = os.path.join(args.out, "run.vcd")
        result = subprocess.run([binary, *plusargs.split(), f"+period_ns={period}"],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" and "BENCH PASS" not in lines:
            sys.exit(f"run {name} did not pass")
        per_run[name] = read_vcd(vcd, wanted, word_widths)
        os.remove(vcd)
        edges = per_run[name][2]
        print(f"run {name}: {edges['core_clk']} core_clk and {edges['ref_clk']} ref_clk cycles", flush=True)

    # GROUPS
    members = collections.defaultdict(list)
    for register, (signal, bit, clock) in free.items():
        members[signal].append((bit, clock if clock in CLOCKS else "core_clk"))
    seen = next(iter(per_run.values()))[3]
    words = collections.defaultdict(list)
    for signal, lsb, bits in seen:
        words[signal].append((lsb, bits))
    missing = sorted(signal for signal in members if sum(bits for _, bits in words[signal]) != len(members[signal]))

    def hold(runs, signal):
        bit_held, word_held, cycles = 0, 0, 0
        clock = members[signal][0][1]
        for toggles, changed, edges, _ in runs:
            count = edges[clock]
            for bit, _ in members[signal]:
                bit_held += count - toggles[signal][bit]
                cycles += count
            for lsb, bits in words[signal]:
                word_held += (count - changed[(signal, lsb)]) * bits
        return bit_held / cycles, word_held / cycles

    workload = [per_run[name] for name in per_run if "workload" in name]
    rows = []
    for signal in members:
        if signal in missing:
            continue
        bit_workload, word_workload = hold(workload, signal)
        bit_all, word_all = hold(per_run.values(), signal)
        rows.append((signal, len(members[signal]), members[signal][0][1], len(words[signal]),
                     bit_workload, word_workload, bit_all, word_all))
    rows.sort(key=lambda row: -row[1] * row[5])

    print(f"free registers {len(free)} in {len(members)} groups; not found whole in the dump: "
          f"{', '.join(missing) or 'none'}")
    print(f"{'group':36} {'registers':>9} {'clock':>8} {'words':>5} {'bit hold':>8} {'word hold':>9} "
          f"{'all runs':>8} {'':>8} {'3.0 uW x':>8}")
    for row in rows[:args.top]:
        signal, size, clock, count, bit_workload, word_workload, bit_all, word_all = row
        print(f"{signal:36} {size:9d} {clock:>8} {count:5d} {bit_workload:8.3f} {word_workload:9.3f} "
              f"{bit_all:8.3f} {word_all:8.3f} {size * word_workload * 3.0:8.1f}")
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("group\tregisters\tclock\twords\tbit_hold\tword_hold\tbit_hold_all\tword_hold_all\n")
            for row in rows:
                table.write("\t".join(str(field) if not isinstance(field, float) else f"{field:.4f}"
                                      for field in row) + "\n")


if __name__ == "__main__":
    main()
