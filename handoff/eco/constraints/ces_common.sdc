# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TIMESTAMP CROSSING
# The Gray count crosses into core_clk through a two-flop synchronizer. One core
# period keeps the skew between bits under one sample, so at most one bit of a
# sample can be in flight. Hold does not apply between asynchronous clocks.
set gray_capture [get_pins *gray_crossing.first_stage*/D]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ref_clk] -to $gray_capture
set_false_path -hold -from [get_clocks ref_clk] -to $gray_capture

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizers, so only a bound on the route to the first stages is needed.
# Removal against an unrelated edge has no meaning here.
set resets [get_ports {core_rst_n ref_rst_n}]
set_max_delay 8.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
