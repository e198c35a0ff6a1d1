kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 51.44
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[goal]]
figure = "bench_ingress_pct"
min = 100

[[goal]]
figure = "bench_egress_pct"
min = 100

[[goal]]
figure = "bench_framer_rx_pct"
min = 100

[[goal]]
figure = "bench_framer_tx_pct"
min = 100

[[goal]]
figure = "bench_event_pct"
min = 100

# The outline fixed at RTL freeze: about 2:1 at 53% starting utilization,
# die 3,312.00 x 1,670.76 um (core 3,292.80 x 1,648.08 um).
[[goal]]
figure = "die_area_um2"
max = 5533600

# Power of release 1.1: at least 10% below release 1.0's 84.21 mW, read on the
# same bench workload at the typical corner.
[[goal]]
figure = "power_mw"
max = 75.8
