import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb)")
parser.add_argument("--table", help="pin table to write")
parser.add_argument("--compare", help="pin table that must match the database row by row")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
failures = []


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    failures.append(message)


for settings in ("kit", "floorplan"):
    tcl(f"source flow/settings/{settings}.tcl")
pin_layer = tcl("set pin_layer_west")
jbuf_master = tcl("set jbuf_macro")
track_pitch = float(tcl("set track_pitch_y"))

# Pins of a group are 12 um apart before each is snapped to its track, and a
# group's centre may move by the snap only.
pin_pitch = 12.0                # um
centre_tolerance = 1.0          # um

# READ
if not os.path.exists(arguments.layout):
    sys.exit(f"check_pin_order: {arguments.layout} does not exist")
tcl(f"read_db {arguments.layout}")
block = design.getBlock()
if block is None:
    sys.exit(f"check_pin_order: {arguments.layout} holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


# INTENDED ORDER
# Three groups from north to south, each bus with its most significant bit to
# the north: framer bytes in, the recovered-clock enables, playout requests
# and answers.
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bus(name):
    bits = [port for port in ports if re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
    return sorted(bits, key=lambda port: -int(re.search(r"\[(\d+)\]$", port).group(1)))


groups = {
    "northern channel": ["fr_rx_valid"] + bus("fr_rx_path") + bus("fr_rx_data"),
    "middle strip": bus("fr_rclk_en"),
    "southern channel": ["fr_tx_req"] + bus("fr_tx_path") + ["fr_tx_valid"] + bus("fr_tx_data"),
}
widths = {"fr_rx_path": 5, "fr_rx_data": 8, "fr_tx_path": 5, "fr_tx_data": 8}
for name, width in widths.items():
    if len(bus(name)) != width:
        fail(f"{name} has {len(bus(name))} bits, not {width}")
paths = len(bus("fr_rclk_en"))
if not 12 <= paths <= 24:
    fail(f"fr_rclk_en has {paths} bits, outside 12 to 24")
order = [name for names in groups.values() for name in names]
framer = {name for name in ports if name.startswith("fr_")}
if set(order) - framer:
    fail("framer ports missing: " + " ".join(sorted(set(order) - framer)))
if framer - set(order):
    fail("framer ports outside the intended order: " + " ".join(sorted(framer - set(order))))

# PIN SHAPES
location = {}
for name, bterm in ports.items():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        if name in order:
            fail(f"{name} has {len(boxes)} pin shapes")
        continue
    box = boxes[0]
    west = box.xMin() <= die.xMin()
    if name in order:
        if not west:
            fail(f"{name} is not on the west edge")
        if box.getTechLayer().getName() != pin_layer:
            fail(f"{name} lies on {box.getTechLayer().getName()}, not {pin_layer}")
        location[name] = (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)
    elif west:
        fail(f"{name} sits on the west edge among the framer pins")

# ORDER AND PITCH
placed = [name for name in order if name in location]
for upper, lower in zip(placed, placed[1:]):
    if location[lower][1] >= location[upper][1]:
        fail(f"{lower} lies at or north of {upper}")
for group, names in groups.items():
    names = [name for name in names if name in location]
    for upper, lower in zip(names, names[1:]):
        step = location[upper][1] - location[lower][1]
        if abs(step - pin_pitch) > track_pitch + 0.001:
            fail(f"{upper} and {lower} are {step:.2f} um apart, not {pin_pitch:.0f} um")

# GROUP CENTRES
strips = sorted({um(inst.getBBox().yMin()) for inst in block.getInsts() if inst.getMaster().getName() == jbuf_master})
if len(strips) != 3:
    fail(f"the 512x64 macros form {len(strips)} strips, not 3")
else:
    height = um(next(inst.getMaster().getHeight() for inst in block.getInsts()
                     if inst.getMaster().getName() == jbuf_master))
    south, middle, north = strips
    centres = {
        "northern channel": (middle + height + north) / 2,
        "middle strip": middle + height / 2,
        "southern channel": (south + height + middle) / 2,
    }
    for group, names in groups.items():
        names = [name for name in names if name in location]
        if not names:
            continue
        centre = sum(location[name][1] for name in names) / len(names)
        if abs(centre - centres[group]) > centre_tolerance:
            fail(f"the {group} group is centred at {centre:.2f} um, not {centres[group]:.2f} um")

# PIN TABLE
# One row a pin from north to south, at the centre of its shape.
header = f"{'order':>5} {'pin':<16} {'edge':<6} {'layer':<7} {'x_um':>9} {'y_um':>9}"
rows = [f"{index:5d} {name:<16} {'west':<6} {pin_layer:<7} {location[name][0]:9.3f} {location[name][1]:9.3f}"
        for index, name in enumerate(placed, 1)]
if arguments.table:
    with open(arguments.table, "w") as output:
        output.write("\n".join([header] + rows) + "\n")

# TABLE AGAINST THE DATABASE
if arguments.compare:
    if not os.path.exists(arguments.compare):
        sys.exit(f"check_pin_order: {arguments.compare} does not exist")
    with open(arguments.compare) as source:
        lines = [line.rstrip("\n") for line in source if line.strip()]
    if not lines or lines[0].split() != header.split():
        fail(f"{arguments.compare} does not begin with the header: {header}")
    given = lines[1:]
    if len(given) != len(rows):
        fail(f"{arguments.compare} has {len(given)} pins, the database {len(rows)}")
    for line, row in zip(given, rows):
        if line.split() != row.split():
            fail(f"{arguments.compare} row '{' '.join(line.split())}' differs from the database's "
                 f"'{' '.join(row.split())}'")

# VERDICT
print(f"{len(placed)} framer pins at {paths} paths, north to south {placed[0] if placed else '-'} "
      f"to {placed[-1] if placed else '-'}")
for message in failures:
    print(f"FAIL {message}")
print("check_pin_order: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
