import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


for settings in ("kit", "floorplan"):
    tcl(f"source flow/settings/{settings}.tcl")
target = float(tcl("set target_utilization"))

# TOLERANCE
# The floorplan sizes the core at the target from the area after the scan
# swap, rounding the outline up to whole rows and ten-site steps, which can
# only lower the figure. Placement then adds port, tie and repair buffers
# (2.9 points in the first full placement), so the placed design may lie
# above the target by the growth allowance.
tolerance_below = 1.0           # percentage points
growth_allowance = 4.0          # percentage points

# READ
layout = sys.argv[1]
if not os.path.exists(layout):
    sys.exit(f"check_utilization: {layout} does not exist")
tcl(f"read_db {layout}")
block = design.getBlock()
if block is None:
    sys.exit(f"check_utilization: {layout} holds no design")
dbu = block.getDbUnitsPerMicron()

# AREAS
# Fill and decap cells are physical only and do not count.
core = block.getCoreArea()
core_area = core.dx() / dbu * core.dy() / dbu
cell_area = macro_area = 0.0
cells = macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() / dbu * master.getHeight() / dbu
    if master.isBlock():
        macro_area += area
        macros += 1
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area += area
        cells += 1
utilization = 100 * (cell_area + macro_area) / core_area if core_area else 0.0
least = target - tolerance_below
most = target + growth_allowance

# VERDICT
print(f"core_um            {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f}")
print(f"core_area_um2      {core_area:.0f}")
print(f"cell_area_um2      {cell_area:.0f} ({cells} cells)")
print(f"macro_area_um2     {macro_area:.0f} ({macros} macros)")
print(f"utilization_pct    {utilization:.2f}")
print(f"window_pct         {least:.1f} to {most:.1f} (target {target:.1f})")
passed = core_area > 0 and macros > 0 and least <= utilization <= most
if not passed:
    print(f"FAIL utilization {utilization:.2f}% lies outside {least:.1f} to {most:.1f}%")
print("check_utilization: " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
