set stage_input $::env(ECO_OUT)/routed.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source eco/settings.tcl
set out $::env(ECO_OUT)

# ANTENNAS
# As in the route stage, the fill makes way for each round of diodes and
# comes back before the nets are routed again.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_thread_count $eco_route_threads
set round 0
while {[check_antennas -report_file $out/antenna_$round.rpt] && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr round
}
set violations [check_antennas -report_file $out/antenna.rpt]
global_connect

set errors 0
set channel [open $out/drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type*" $line]} {
    incr errors
  }
}
close $channel
puts "eco: $round rounds of antenna repair, $violations nets with antenna violations, $errors router violations"

write_db $out/$top.odb
