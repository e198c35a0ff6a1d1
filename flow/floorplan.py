import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


for settings in ("kit", "synth", "floorplan"):
    tcl(f"source flow/settings/{settings}.tcl")
tcl(f"set_thread_count {setting('threads')}")
top = setting("top")
out = "build/flow/floorplan"
os.makedirs(out, exist_ok=True)

# READ
for lef in [setting("tech_lef"), setting("cell_lef")] + setting("macro_lefs").split():
    tcl(f"read_lef {lef}")
for lib in setting("slow_libs").split():
    tcl(f"read_liberty {lib}")
tcl(f"read_verilog build/flow/synth/{top}.v")
tcl(f"link_design {top}")
tcl(f"set_dont_use {{{setting('dont_use')}}}")

block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
grid = db_tech.getManufacturingGrid()


def to_dbu(microns):
    value = int(round(microns * dbu))
    return value - value % grid


def to_um(value):
    return value / dbu


def areas():
    cells = macros = 0.0
    for inst in block.getInsts():
        area = to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
        if inst.getMaster().isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


# NETLIST CLEAN-UP
# Each tie cell is split per load so that it can sit at its pin. Buffers from
# synthesis are taken out for repair_design to redo with real wires.
tcl(f"repair_tie_fanout -separation 5 {setting('tie_low').replace(' ', '/')}")
tcl(f"repair_tie_fanout -separation 5 {setting('tie_high').replace(' ', '/')}")
tcl("remove_buffers")
synth_cells, macro_area = areas()
registers = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_dfr"))

# SCAN REGISTERS
# Every register takes its scan twin before the grid exists, because
# scan_replace crashes on IHP once the power grid is built. Chains are
# stitched after global placement.
tcl("scan_replace")
scan_enable = block.findNet("scan_en")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        inst.findITerm("SCE").connect(scan_enable)
cells, _ = areas()

# OUTLINE
target = number("target_utilization")
site = next(lib.findSite(setting("site")) for lib in tech.getDB().getLibs() if lib.findSite(setting("site")))
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())
if setting("core_outline").strip():
    core_width, core_height = (float(v) for v in setting("core_outline").split())
else:
    needed = (cells + macro_area) / (target / 100)
    aspect = number("core_aspect")
    core_width = math.ceil(math.sqrt(needed * aspect) / (10 * site_width)) * 10 * site_width
    core_height = math.ceil(core_width / aspect / row_height) * row_height
margin_x = number("core_margin_x")
margin_y = number("core_margin_y")
die = (0, 0, to_dbu(core_width + 2 * margin_x), to_dbu(core_height + 2 * margin_y))
tcl("initialize_floorplan -site {} -die_area {{{}}} -core_area {{{:.3f} {:.3f} {:.3f} {:.3f}}}".format(
    setting("site"), " ".join(f"{to_um(v):.3f}" for v in die),
    margin_x, margin_y, margin_x + core_width, margin_y + core_height))
core_box = block.getCoreArea()
core_x0, core_y0 = to_um(core_box.xMin()), to_um(core_box.yMin())
core_x1, core_y1 = to_um(core_box.xMax()), to_um(core_box.yMax())
core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
core_area = core_width * core_height

# TRACKS
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get the
# site pitch across and the Metal1 pitch upward.
pitch_x = number("track_pitch_x")
pitch_y = number("track_pitch_y")
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# MACROS BY ROLE
jbuf_master = setting("jbuf_macro")
template_master = setting("template_macro")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
jbuf_like = [inst for inst in macros if inst.getMaster().getName() == jbuf_master]
jitter = [inst for inst in jbuf_like if fnmatch.fnmatch(inst.getName(), setting("jbuf_pattern"))]
payload = [inst for inst in jbuf_like if fnmatch.fnmatch(inst.getName(), setting("payload_pattern"))]
template = [inst for inst in macros if inst.getMaster().getName() == template_master]
unknown = set(macros) - set(jitter) - set(payload) - set(template)
if len(jitter) != 8 or len(payload) != 1 or len(template) != 1 or unknown:
    names = sorted(inst.getName() for inst in macros)
    sys.exit(f"floorplan: expected 8 jitter buffers, 1 payload and 1 template SRAM, found {names}")


def bank_index(inst):
    after_unit = inst.getName().split(setting("jbuf_pattern").strip("*"), 1)[-1]
    digits = re.findall(r"\d+", after_unit)
    return int(digits[0]) if digits else -1


jitter.sort(key=bank_index)
if [bank_index(inst) for inst in jitter] != list(range(8)):
    sys.exit("floorplan: jitter buffer banks are not numbered 0 to 7: "
             + " ".join(inst.getName() for inst in jitter))

# Banks 0 to 5 face the southern channel, where the ingress parser and the
# playout reads meet. The payload buffer takes the east end of the north strip,
# next to the egress builder and the template.
strips = {
    "south": ("MX", jitter[0:3]),
    "middle": ("R0", jitter[3:6]),
    "north": ("R0", jitter[6:8] + payload),
}

# MACRO PLACEMENT
# Each strip runs from the west zone to the east column, with its three macros
# spread evenly over that span.
master = jitter[0].getMaster()
macro_width = to_um(master.getWidth())
macro_height = to_um(master.getHeight())
halo = number("macro_halo")
strip_x0 = core_x0 + number("west_zone")
strip_x1 = core_x1 - number("east_column")
strip_gap = (strip_x1 - strip_x0 - 3 * macro_width) / 2
if strip_gap < 2 * halo:
    sys.exit(f"floorplan: a core {core_width:.0f} um wide leaves no room for three macros in a strip")
channel = (core_height - 3 * macro_height) / 2
strip_y = {
    "south": core_y0,
    "middle": core_y0 + macro_height + channel,
    "north": core_y1 - macro_height,
}


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


for strip, (orient, insts) in strips.items():
    for column, inst in enumerate(insts):
        place(inst, strip_x0 + column * (macro_width + strip_gap), strip_y[strip], orient)

# The template sits on the back of the middle strip with its pins turned north,
# into the northern channel and toward the egress builder.
template_width = to_um(template[0].getMaster().getWidth())
place(template[0], strip_x1 - template_width, strip_y["middle"] + macro_height + halo, "MX")

# KEEP-OUTS
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# The pin edge gets a deeper keep-out for the Metal2 escapes of about 340 pins.
pin_halo = number("macro_pin_halo")
for inst in macros:
    box = inst.getBBox()
    x0, y0, x1, y1 = to_um(box.xMin()), to_um(box.yMin()), to_um(box.xMax()), to_um(box.yMax())
    if inst.getOrient() == "MX":
        odb.dbBlockage_create(block, to_dbu(x0 - halo), to_dbu(y1), to_dbu(x1 + halo), to_dbu(y1 + pin_halo))
    else:
        odb.dbBlockage_create(block, to_dbu(x0 - halo), to_dbu(y0 - pin_halo), to_dbu(x1 + halo), to_dbu(y0))

# The gaps of the middle strip take no cells, so that their Metal2 and Metal4
# tracks are left to the routes between the channels.
middle_macros = sorted(strips["middle"][1], key=lambda inst: inst.getBBox().xMin())
for left, right in zip(middle_macros, middle_macros[1:]):
    odb.dbBlockage_create(block, to_dbu(to_um(left.getBBox().xMax()) + halo), to_dbu(strip_y["middle"] - pin_halo),
                          to_dbu(to_um(right.getBBox().xMin()) - halo), to_dbu(strip_y["middle"] + macro_height + halo))

# Soft blockages at the west mouths keep the first placement clear where the
# channel routes turn into the west zone. Legalization and repair may still use
# them. The east mouths hold the switch port registers instead.
mouth = number("mouth_depth")
channels = {
    "southern": (strip_y["south"] + macro_height, strip_y["middle"]),
    "northern": (strip_y["middle"] + macro_height, strip_y["north"]),
}
for low, high in channels.values():
    blockage = odb.dbBlockage_create(block, to_dbu(strip_x0 - halo - mouth), to_dbu(low + pin_halo),
                                     to_dbu(strip_x0 - halo), to_dbu(high - pin_halo))
    blockage.setSoft()

# PINS
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
pin_table = []


def bus(prefix):
    def key(name):
        bit = re.findall(r"\[(\d+)\]$", name)
        return -int(bit[0]) if bit else 0
    return sorted((name for name in ports if name == prefix or name.startswith(prefix + "[")), key=key)


def snap(value, pitch):
    return round(value / pitch) * pitch


def make_pin(name, side, layer_name, center):
    layer = db_tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = to_dbu(1.0)
    pin = odb.dbBPin_create(ports.pop(name))
    if side in ("west", "east"):
        y = to_dbu(snap(center, pitch_y))
        x0 = die[0] if side == "west" else die[2] - length
        odb.dbBox_create(pin, layer, x0, y - half, x0 + length, y + half)
        location = (to_um(die[0] if side == "west" else die[2]), to_um(y))
    else:
        x = to_dbu(snap(center, pitch_x))
        odb.dbBox_create(pin, layer, x - half, die[1], x + half, die[1] + length)
        location = (to_um(x), to_um(die[1]))
    pin.setPlacementStatus("FIRM")
    pin_table.append((name, side, layer_name) + location)


def spread(names, side, layer, middle, pitch):
    # West and east pins run from north to south, south pins from west to east.
    step = -pitch if side in ("west", "east") else pitch
    start = middle - step * (len(names) - 1) / 2
    for index, name in enumerate(names):
        make_pin(name, side, layer, start + index * step)


# Framer receive bytes go north to the packetizer, playout answers come from
# the southern channel, and the NCO enables sit between them.
west = setting("pin_layer_west")
north_middle = sum(channels["northern"]) / 2
south_middle = sum(channels["southern"]) / 2
spread(bus("fr_rx_valid") + bus("fr_rx_path") + bus("fr_rx_data"), "west", west, north_middle, 12.0)
spread(bus("fr_rclk_en"), "west", west, strip_y["middle"] + macro_height / 2, 12.0)
spread(bus("fr_tx_req") + bus("fr_tx_path") + bus("fr_tx_valid") + bus("fr_tx_data"),
       "west", west, south_middle, 12.0)

east = setting("pin_layer_east")
for direction, middle in (("m_axis", north_middle), ("s_axis", south_middle)):
    names = []
    for field in ("tvalid", "tready", "tlast", "tkeep", "tdata"):
        names += bus(f"{direction}_{field}")
    spread(names, "east", east, middle, 6.0)

south_low, south_high = (float(v) for v in setting("south_pin_span").split())
south = []
for name in ("scan_in", "scan_en", "test_mode", "core_rst_n", "core_clk", "ref_clk", "ref_rst_n", "scan_out"):
    south += bus(name)
spread(south, "south", setting("pin_layer_south"), core_x0 + (south_low + south_high) / 2,
       (south_high - south_low) / (len(south) - 1))

if ports:
    sys.exit("floorplan: ports without an edge: " + " ".join(sorted(ports)))

with open(f"{out}/pins.txt", "w") as table:
    table.write(f"{'pin':<20} {'edge':<6} {'layer':<7} {'x_um':>9} {'y_um':>9}\n")
    for name, side, layer, x, y in pin_table:
        table.write(f"{name:<20} {side:<6} {layer:<7} {x:9.3f} {y:9.3f}\n")

# UTILIZATION
with open(f"{out}/utilization.txt", "w") as report:
    report.write(f"core_um                   {core_width:.2f} x {core_height:.2f}\n")
    report.write(f"core_area_um2             {core_area:.0f}\n")
    report.write(f"macro_area_um2            {macro_area:.0f}\n")
    report.write(f"cell_area_um2             {synth_cells:.0f}\n")
    report.write(f"scan_cell_area_um2        {cells:.0f}\n")
    report.write(f"registers                 {registers}\n")
    report.write(f"utilization_pct           {100 * (synth_cells + macro_area) / core_area:.1f}\n")
    report.write(f"scan_utilization_pct      {100 * (cells + macro_area) / core_area:.1f}\n")
    report.write(f"west_zone_um              {strip_x0 - core_x0:.1f}\n")
    report.write(f"strip_gap_um              {strip_gap:.1f}\n")
    report.write(f"channel_um                {channel:.1f}\n")
    report.write(f"east_column_um            {core_x1 - strip_x1:.1f}\n")
print(open(f"{out}/utilization.txt").read())

design.writeDb(f"{out}/{top}.odb")
