# ECO LAYOUT
set eco_max_fanout 8            ;# the kit's fanout limit, clock leaves too
set eco_move_limit 2.0          ;# percent of the placed standard cells
set eco_route_threads 4
set eco_pattern_bits 1024       ;# random patterns per signal when cones are compared
set eco_pattern_biases {0 2 3 -3}
