include = "signoff/ces.limits.toml"
design = "design_eco.json"
patience = 4

# The routed base database that the ECO starts from.
[vars]
base = "build/flow/final/ces.odb"

[files]
synth = "build/eco/flow/synth/ces.v"
odb = "build/eco/flow/final/ces.odb"
gds = "build/eco/flow/final/ces.gds"

# FROZEN LAYOUT
# The ECO adds the lops_hold register, which joins a clock leaf of the GAINS
# clock gate. Cells of the changed cones are removed and added, so placement
# and the netlist are not kept.
[frozen]
start = "$base"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["cfg.cfg_lops_hold$_DFF_PN0_"]
reason = "cfg.cfg_lops_hold is the one register that the ECO adds, a new sink of an existing clock leaf with a load to spare"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ces_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ces_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["tsu.count_gray", "tsu.count[31]"]
to = ["tsu.gray_crossing.first_stage"]
reason = "The timestamp counter enters core_clk as a Gray count, so at most one bit changes between two samples. The top Gray bit equals the counter's top bit, and synthesis keeps that one register as count[31]."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage"]
modes = ["func"]
reason = "The core reset asserts asynchronously and is released through its own synchronizer on core_clk."

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["tsu.ref_reset_sync.first_stage", "tsu.ref_reset_sync.second_stage"]
modes = ["func"]
reason = "The reference reset asserts asynchronously and is released through its own synchronizer on ref_clk."

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["tsu.ref_alive_sync.first_stage", "tsu.ref_alive_sync.second_stage"]
modes = ["func"]
reason = "A second synchronizer on core_clk tells the core domain that the reference domain is in reset, and its output marks the timebase invalid."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "In test, test_mode bypasses the reset synchronizers and the port resets drive the registers directly. The tester must hold both resets high during shift, because a low reset clears the chains."

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "Test controls, held at 0 in function and at 1 in shift, and changed only between modes."

# FAULTS IN THE LOPS HOLD
# Each fault is planted in the patched copy after make has built it, and the
# ECO revision's bench must fail on it.
[[fault]]
name = "eco_any_path"
build = "make eco-rtl && patch -p1 -s -d build/eco < tests/cases/faults/eco_any_path.patch"
fails = "bench"

[[fault]]
name = "eco_p1_select"
build = "make eco-rtl && patch -p1 -s -d build/eco < tests/cases/faults/eco_p1_select.patch"
fails = "bench"

[[fault]]
name = "eco_sign_ungated"
build = "make eco-rtl && patch -p1 -s -d build/eco < tests/cases/faults/eco_sign_ungated.patch"
fails = "bench"

[[fault]]
name = "eco_reset_one"
build = "make eco-rtl && patch -p1 -s -d build/eco < tests/cases/faults/eco_reset_one.patch"
fails = "bench"

[[fault]]
name = "eco_readback0"
build = "make eco-rtl && patch -p1 -s -d build/eco < tests/cases/faults/eco_readback0.patch"
fails = "bench"

# HAND-OFF VIEWS
# make handoff-views HANDOFF_REVISIONS=eco writes these from the ECO
# revision's final database, and make handoff-refresh commits them.
[[rebuilt]]
committed = "handoff/eco/constraints/*.sdc"
built = "build/handoff/eco/constraints/*.sdc"

[[rebuilt]]
committed = "handoff/eco/framer_pins.txt"
built = "build/handoff/eco/framer_pins.txt"

[[rebuilt]]
committed = "handoff/eco/lef/*.lef"
built = "build/handoff/eco/lef/*.lef"

[[rebuilt]]
committed = "handoff/eco/lib/*.lib"
built = "build/handoff/eco/lib/*.lib"
