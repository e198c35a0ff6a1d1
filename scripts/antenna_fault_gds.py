import argparse
import os

import klayout.db as db

# LAYERS
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# PLACEMENT
# Input pins from the cell LEF (inverter A and diode A), both at y 1.685 so
# that one straight Metal2 wire reaches them.
GATE_VIA = (0.4675, 1.685)
DIODE_X = 1.44
DIODE_VIA = (DIODE_X + 0.505, 1.685)
VIA_SIZE = 0.19

# The inverter input has 0.2418 um2 of gate, so 0.5 um wide Metal2 from x
# -400 gives a ratio near 830 and from x -100.5 one near 210.
WIRE_STARTS = {"margin": -100.5}
WIRE_LOW = 1.435
WIRE_HIGH = 1.935


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def via(cell, layout, layer, x, y):
    half = VIA_SIZE / 2
    box(cell, layout, layer, x - half, y - half, x + half, y + half)


def build(library, case, path):
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell("ces")
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(db.DCellInstArray(inverter, db.DTrans(0, 0)))
    via(top, layout, VIA1, *GATE_VIA)

    if case in ("diode", "jumper"):
        diode = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(db.DCellInstArray(diode, db.DTrans(db.DVector(DIODE_X, 0))))
        via(top, layout, VIA1, *DIODE_VIA)

    wire_end = 2.2 if case == "diode" else 0.8
    box(top, layout, METAL2, WIRE_STARTS.get(case, -400.0), WIRE_LOW, wire_end, WIRE_HIGH)

    # The diode gets its own Metal2 stub, so only Metal3 joins it to the wire
    # on the gate.
    if case == "jumper":
        box(top, layout, METAL2, 1.6, WIRE_LOW, 2.7, WIRE_HIGH)
        via(top, layout, VIA2, 0.0, 1.685)
        via(top, layout, VIA2, 2.45, 1.685)
        box(top, layout, METAL3, -0.2, 1.55, 2.65, 1.82)

    for cell in list(layout.top_cells()):
        if cell.name != "ces":
            cell.prune_cell()
    layout.write(path)


parser = argparse.ArgumentParser()
parser.add_argument("library", help="kit standard cell GDS")
parser.add_argument("--out", required=True, help="output folder")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for case in ("nodiode", "margin", "diode", "jumper"):
    path = os.path.join(arguments.out, f"{case}.gds")
    build(arguments.library, case, path)
    print(f"wrote {path}")
