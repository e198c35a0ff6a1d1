import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath("build/stamp_check")
TREE = os.path.join(ROOT, "tree")
TOOLS = os.path.join(ROOT, "tools")
RUNS = "build/stand_in.log"
STAGES = ["synth", "floorplan", "pdn", "place", "cts", "grt", "route", "extract", "eco", "extract", "eco", "extract", "eco", "antenna_split", "extract", "sram_retap", "sram_diodes", "final", "gds"]

# STAND-IN TOOLS
# Each stand-in writes the files that its recipe reads afterwards. The database
# is a digest of the stage's inputs as its stamp lists them, without comment
# lines, so a stage that reruns on a comment alone writes the same database.
OUTPUTS = {
    "synth": ["ces.v", "cells.txt"],
    "floorplan": ["ces.odb", "utilization.txt"],
    "pdn": ["ces.odb"],
    "place": ["ces.odb", "ces.def", "summary.rpt"],
    "cts": ["ces.odb", "sram_offsets.rpt", "summary.rpt"],
    "grt": ["ces.odb", "ces.guide", "summary.rpt"],
    "route": ["ces.odb", "antenna.rpt"],
    "eco": ["ces.odb", "antenna.rpt"],
    "antenna_split": ["ces.odb"],
    "sram_retap": ["ces.odb", "retap.rpt"],
    "sram_diodes": ["ces.odb"],
    "final": ["ces.odb", "ces.def", "summary.rpt"],
}


# The stamp folder of a stage whose script is named otherwise.
STAMP_FOLDER = {"antenna_split": "antenna", "sram_retap": "retap", "sram_diodes": "diodes"}


def input_digest(stage):
    digest = hashlib.sha256(stage.encode())
    with open(f"build/flow/{stage}/inputs.sha256") as stamp:
        for line in stamp.read().splitlines():
            name = line.split("  ", 1)[1]
            if name.startswith("$"):
                continue
            with open(name, "rb") as stream:
                lines = [text for text in stream.read().split(b"\n") if not text.lstrip().startswith(b"#")]
            digest.update(name.encode() + b"\n" + b"\n".join(lines))
    return digest.hexdigest()


def wire_caps():
    # Readings in scale with the settings, so that the drift check passes.
    scale = {"SIGNAL": (1.0, 1.0, 1.0), "CLOCK": (1.0, 1.0, 1.0)}
    if os.environ["MODE"] == "extracted":
        with open("flow/settings/wire_scale.tcl") as settings:
            for line in settings:
                found = re.match(r"set wire_scale_placement_(signal|clock) \{slow (\S+) fast (\S+) typ (\S+)\}", line)
                if found:
                    scale[found.group(1).upper()] = tuple(float(value) for value in found.groups()[1:])
    with open(os.environ["OUT"], "w") as table:
        table.write("net\tkind\tpins\tslow_ff\tfast_ff\ttyp_ff\n")
        for index in range(1200):
            kind = "CLOCK" if index % 6 == 0 else "SIGNAL"
            table.write(f"n{index}\t{kind}\t2\t" + "\t".join(f"{value:.4f}" for value in scale[kind]) + "\n")


def stand_in(tool, arguments):
    if tool == "python":
        return
    if arguments and arguments[-1].endswith("wire_caps.tcl"):
        wire_caps()
        return
    if tool == "klayout":
        stage = "gds"
        outputs = [next(text.split("=", 1)[1] for text in arguments if text.startswith("out_file="))]
    elif tool == "yosys":
        stage = "synth"
    else:
        stage = os.path.splitext(os.path.basename(arguments[-1]))[0]
    if stage == "extract":
        prefix = os.environ["SPEF_PREFIX"]
        outputs = [f"{prefix}{suffix}.spef" for suffix in ("", "_slow", "_fast")]
        content = input_digest("eco")
    else:
        if stage == "eco":
            outputs = [f"{os.environ['ECO_OUT']}/{name}" for name in OUTPUTS[stage]]
        elif stage == "antenna_split":
            outputs = [f"{os.environ['SPLIT_OUT']}/{name}" for name in OUTPUTS[stage]]
        elif stage == "sram_retap":
            outputs = [f"{os.environ['RETAP_OUT']}/{name}" for name in OUTPUTS[stage]]
        elif stage == "sram_diodes":
            outputs = [f"{os.environ['DIODE_OUT']}/{name}" for name in OUTPUTS[stage]]
        elif stage != "gds":
            outputs = [f"build/flow/{stage}/{name}" for name in OUTPUTS[stage]]
        folder = os.path.basename(os.environ["DIODE_OUT"]) if stage == "sram_diodes" else STAMP_FOLDER.get(stage, stage)
        content = input_digest(folder)
    for path in outputs:
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(f"{stage} {content}\n")
    with open(RUNS, "a") as log:
        log.write(stage + "\n")
    if stage == "eco":
        print("eco: stand-in")
    if stage == "antenna_split":
        print("antenna: stand-in")
    if stage == "sram_retap":
        print("retap: stand-in")
    if stage == "sram_diodes":
        print("diodes: stand-in")


if len(sys.argv) > 2 and sys.argv[1] == "--stand-in":
    stand_in(sys.argv[2], sys.argv[3:])
    sys.exit(0)

# SCRATCH COPY
shutil.rmtree(ROOT, ignore_errors=True)
os.makedirs(TOOLS)
for entry in os.listdir("."):
    if entry in ("build", ".git", "runs", "tests") or entry.endswith("__pycache__"):
        continue
    if os.path.isdir(entry):
        shutil.copytree(entry, os.path.join(TREE, entry))
    else:
        shutil.copy2(entry, os.path.join(TREE, entry))
for tool in ("openroad", "yosys", "klayout", "python"):
    path = os.path.join(TOOLS, tool)
    with open(path, "w") as script:
        script.write(f'#!/bin/sh\nexec python3 {os.path.abspath(__file__)} --stand-in {tool} "$@"\n')
    os.chmod(path, 0o755)

environment = {name: value for name, value in os.environ.items()
               if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "GRT_ALLOW_OVERFLOW")}
environment["PATH"] = TOOLS + os.pathsep + environment["PATH"]
environment.setdefault("PDK_ROOT", "/opt/pdk")
environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
failures = []


def make(*arguments):
    log = os.path.join(TREE, RUNS)
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run(["make", "-C", TREE, "--no-print-directory", f"PYTHON_EXE={TOOLS}/python", *arguments],
                            env=environment, capture_output=True, text=True)
    ran = open(log).read().split() if os.path.exists(log) else []
    return result, ran


def expect(case, result, ran, stages, status=0):
    good = ran == stages and (result.returncode == 0) == (status == 0)
    print(f"stamp-check: {case}: ran {' '.join(ran) or 'nothing'}, exit {result.returncode}: "
          + ("PASS" if good else f"FAIL, expected {' '.join(stages) or 'nothing'}"))
    if not good:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        failures.append(case)


def in_tree(path):
    return os.path.join(TREE, path)


def stamps():
    folders = {STAMP_FOLDER.get(name, name) for name in STAGES if name != "extract"}
    return {stage: os.stat(in_tree(f"build/flow/{stage}/inputs.sha256")).st_mtime_ns for stage in folders}


def replace(path, old, new):
    with open(in_tree(path)) as stream:
        text = stream.read()
    if text.count(old) != 1:
        sys.exit(f"stamp-check: {path} does not hold '{old}' once")
    with open(in_tree(path), "w") as stream:
        stream.write(text.replace(old, new))


# FIRST BUILD
result, ran = make("flow")
expect("first build", result, ran, STAGES)

# NEW DATES, SAME CONTENT
time.sleep(0.05)
before = stamps()
for folder, _, files in os.walk(TREE):
    if os.path.relpath(folder, TREE).split(os.sep)[0] != "build":
        for name in files:
            os.utime(os.path.join(folder, name))
result, ran = make("flow")
expect("every source file touched", result, ran, [])
if stamps() != before:
    print("stamp-check: every source file touched: FAIL, a stamp was rewritten")
    failures.append("touched stamps")

# ONE CLOCK TREE SETTING
replace("flow/settings/cts.tcl", "set cts_buffer_distance 200", "set cts_buffer_distance 210")
result, ran = make("flow")
expect("cts_buffer_distance 200 to 210", result, ran, STAGES[STAGES.index("cts"):])

# A RERUN THAT WRITES THE SAME DATABASE
with open(in_tree("build/flow/pdn/ces.odb")) as stream:
    database = stream.read()
before = stamps()
with open(in_tree("flow/settings/pdn.tcl"), "a") as stream:
    stream.write("# comment only\n")
result, ran = make("flow")
expect("comment added to the power grid settings", result, ran, ["pdn"])
with open(in_tree("build/flow/pdn/ces.odb")) as stream:
    same = stream.read() == database
later = {stage: mtime for stage, mtime in stamps().items() if stage != "pdn"}
if not same or later != {stage: mtime for stage, mtime in before.items() if stage != "pdn"}:
    print("stamp-check: comment added to the power grid settings: FAIL, a later stamp was rewritten")
    failures.append("same database")

# MISSING INPUT
bad = subprocess.run([sys.executable, "flow/stamp.py", os.path.join(ROOT, "bad.sha256"), "flow/settings/kit.tcl",
                      "flow/settings/missing.tcl"], capture_output=True, text=True)
good = bad.returncode != 0 and not os.path.exists(os.path.join(ROOT, "bad.sha256"))
print(f"stamp-check: helper given a missing file: exit {bad.returncode}, {bad.stderr.strip()}: "
      + ("PASS" if good else "FAIL"))
if not good:
    failures.append("missing file")

before = stamps()
os.rename(in_tree("flow/settings/route.tcl"), in_tree("flow/settings/route.tcl.away"))
result, ran = make("flow")
expect("route settings removed", result, ran, [], status=1)
if "flow/settings/route.tcl does not exist" not in result.stdout + result.stderr or stamps() != before:
    print("stamp-check: route settings removed: FAIL, no message or a stamp was rewritten")
    failures.append("missing settings")
os.rename(in_tree("flow/settings/route.tcl.away"), in_tree("flow/settings/route.tcl"))
result, ran = make("flow")
expect("route settings restored", result, ran, [])

# A STOPPED ECO ROUND
# The second round's database is lost, as when a run stops inside it: the second
# and third rounds run again, and the same third database leaves the later
# stages alone.
os.remove(in_tree("build/flow/eco/round_2/ces.odb"))
result, ran = make("flow")
expect("second ECO round stopped", result, ran, ["extract", "eco", "extract", "eco"])

# THREAD COUNT
result, ran = make("flow", "FLOW_OPENROAD=openroad -threads 2 -no_init -exit")
expect("two openroad threads", result, ran, ["pdn", "place", "cts", "grt", "route", "extract", "eco", "extract", "eco", "extract", "eco", "antenna_split", "extract", "sram_retap", "sram_diodes", "final"])

if failures:
    sys.exit(f"stamp-check: FAIL ({', '.join(failures)})")
print("stamp-check: PASS")
