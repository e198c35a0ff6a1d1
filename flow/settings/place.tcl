# PLACE
set pi_pattern pi.*
set pi_padding_sites 1
set place_density 0.55
set repair_max_slew 0.8        ;# ns, for repair only
set min_route_layer Metal2
set max_route_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
