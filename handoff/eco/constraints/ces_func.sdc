# CLOCKS
create_clock -name core_clk -period 8.5 [get_ports core_clk]
create_clock -name ref_clk -period 51.44 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Functional mode: scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

source constraints/ces_func_budgets.sdc
