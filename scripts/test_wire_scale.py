"""The wire-scale drift check on made-up readings: passes with the scale that
the readings were made with, fails with release 1.0's unscaled estimate."""

import pathlib
import subprocess
import sys
import tempfile

NETS = 2000
RATIO = 1.3

with tempfile.TemporaryDirectory() as folder:
    folder = pathlib.Path(folder)
    for name, corners in (("extracted", (RATIO * 1.12, RATIO * 0.88, RATIO)), ("placement", (1.0, 1.0, 1.0))):
        with open(folder / f"{name}.tsv", "w") as table:
            table.write("net\tkind\tpins\tslow_ff\tfast_ff\ttyp_ff\n")
            for index in range(NETS):
                kind = "CLOCK" if index % 10 == 0 else "SIGNAL"
                pins = 2 + index % 9
                base = 1.0 + index % 37
                slow, fast, typ = (base * scale for scale in corners)
                table.write(f"n{index}\t{kind}\t{pins}\t{slow:.4f}\t{fast:.4f}\t{typ:.4f}\n")
    good = folder / "good.tcl"
    bad = folder / "bad.tcl"
    for path, slow, fast, typ in ((good, RATIO * 1.12, RATIO * 0.88, RATIO), (bad, 1.0, 1.0, 1.0)):
        with open(path, "w") as settings:
            for kind in ("signal", "clock"):
                settings.write(f"set wire_scale_placement_{kind} {{slow {slow:.3f} fast {fast:.3f} typ {typ:.3f}}}\n")
    results = {}
    for path in (good, bad):
        run = subprocess.run([sys.executable, "scripts/wire_scale.py", "--extracted", str(folder / "extracted.tsv"),
                              "--placement", str(folder / "placement.tsv"), "--check", str(path)],
                             capture_output=True, text=True)
        results[path.stem] = run.returncode
    print(f"wire scale check: in scale exit {results['good']}, unscaled exit {results['bad']}")
    sys.exit(0 if results["good"] == 0 and results["bad"] != 0 else 1)
