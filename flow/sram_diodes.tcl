# SRAM PIN DIODES ON THE ROUTED DATABASE
# The diodes that flow/grt.tcl places ahead of the global route (see
# flow/sram_diode_place.tcl) go again beside pins that later stages moved onto
# new nets: the ECO rounds' drivers, the retap, and the ECO revision's cones.
# Pins that already have a diode of their net within reach are left as they
# are, so a pass that finds none writes the database unchanged. Input
# DIODE_INPUT, output folder DIODE_OUT.
set stage_input $::env(DIODE_INPUT)
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source flow/settings/diodes.tcl
source flow/sram_diode_place.tcl
set out $::env(DIODE_OUT)
file mkdir $out
set block [ord::get_db_block]

set targets [sram_diode_targets $block]
if {[llength $targets] == 0} {
  write_db $out/$top.odb
  exit 0
}
remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [place_sram_diodes $block $targets $out]

# ROUTE
# As repair_antennas does, the touched nets lose their wires and are routed
# again from new guides.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
filler_placement $fill_cells
global_connect
set_thread_count $diode_route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# The router also reroutes neighbours of the touched nets, and two of them
# broke the antenna rule on the first run (net48013, net34047), so the route
# stage's repair rounds follow.
set round 0
while {[check_antennas -report_file $out/antenna_$round.rpt] && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr round
}
set violations [check_antennas -report_file $out/antenna.rpt]
set errors 0
set channel [open $out/drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type*" $line]} {
    incr errors
  }
}
close $channel
puts "diodes: $round rounds of antenna repair, $violations nets with antenna violations, $errors router violations"
if {$violations || $errors} {
  exit 1
}
write_db $out/$top.odb
