# FLOORPLAN
# The outline follows from the area after the scan swap at the target
# utilization and a 2:1 aspect, until it is fixed at RTL freeze.
set site CoreSite
set target_utilization 53.0
set max_utilization 68.0        ;# after scan, repair and the clock tree
set core_aspect 2.0
set core_outline {3292.80 1648.08} ;# width and height in um, fixed at RTL freeze
set core_margin_x 9.6           ;# 20 Metal2 pitches, room for pin access
set core_margin_y 11.34         ;# three rows, also 27 Metal3 pitches
set track_pitch_x 0.48
set track_pitch_y 0.42

set west_zone 400.0             ;# framer-side registers, NCOs, playout bytes
set east_column 100.0           ;# north-south routes between the channels
set macro_halo 12.0             ;# sides without pins
set macro_pin_halo 24.0         ;# pin edge, for the 300-odd Metal2 escapes
set mouth_depth 60.0            ;# soft blockage depth beside a channel mouth
set port_register_reach 100.0   ;# port registers from their pin edge

set jbuf_pattern *jbuf*
set payload_pattern *pktz*

set pin_layer_west Metal3
set pin_layer_east Metal3
set pin_layer_south Metal4
set south_pin_span {40.0 380.0}  ;# west zone part of the south edge
