# CLOCKS
create_clock -name core_clk -period 8.5 [get_ports core_clk]
create_clock -name ref_clk -period 51.44 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/ces_func_budgets.sdc

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that shift paths and the
# reset bypass are repaired in the same run. Both are static while the clocks
# run, so they are bounded like the resets and reach both clock domains.
set test_controls [get_ports {scan_en test_mode}]
set_max_delay 8.5 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls
