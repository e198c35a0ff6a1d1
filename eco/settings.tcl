# ECO LAYOUT
set eco_max_fanout 8            ;# the kit's fanout limit, clock leaves too
set eco_clock_ports {core_clk ref_clk}
set eco_move_limit 2.0          ;# percent of the placed standard cells
set eco_route_threads 12         ;# detailed routing threads, as in the base route
set eco_pattern_bits 1024       ;# random patterns per signal when cones are compared
set eco_pattern_biases {0 2 3 -3}
set eco_match_min_bits 64       ;# of each value, for a signal to be matched with a base net

# Repair of the new nets. The margin covers the extracted wires, which put
# flow_13b's integrator loop 0.6 ns below its placed figure; a third round
# gained nothing on the flow_13b prototype.
set eco_repair_rounds 2
set eco_setup_margin 0.5        ;# ns
set eco_setup_passes 50
set eco_repair_max_slew 0.3     ;# ns, new nets only
set eco_free_distance 10        ;# um, base logic this close to a new cell may move

# Base signals whose new loads lie further than this from the source are
# taken through a buffer beside it.
set eco_tap_cell sg13g2_buf_4
set eco_tap_distance 300        ;# um
set eco_anchor_distance 600     ;# um
