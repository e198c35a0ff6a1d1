set stage_input build/flow/grt/ces.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
set out build/flow/route
file mkdir $out
set ::clock_tree_built 1
read_constraints $flow_sdc

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
read_guides build/flow/grt/$top.guide

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
# Diodes need free sites, so the fill makes way for each round of repair and
# comes back before the nets are routed again.
set round 0
while {[check_antennas -report_file $out/antenna_$round.rpt] && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr round
}
check_antennas -report_file $out/antenna.rpt
global_connect

write_db $out/$top.odb
