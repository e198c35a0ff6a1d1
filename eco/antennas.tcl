set stage_input $::env(ECO_OUT)/routed.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source eco/settings.tcl
set out $::env(ECO_OUT)

# DIODE NAMES
# repair_antennas names a new diode ANTENNA_<n> from the count of diodes, and
# stops on signal 11 in RepairAntennas::setDiodeLoc when that name exists.
# The ECO's sweep removes the diodes of dead nets, so the highest numbers
# take the free ones.
set block [ord::get_db_block]
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
set numbers [lsort -integer $numbers]
set free {}
set expected 1
foreach number $numbers {
  for {} {$expected < $number} {incr expected} {
    lappend free $expected
  }
  set expected [expr {$number + 1}]
}
foreach number [lreverse $numbers] target $free {
  if {$target eq "" || $target > $number} {
    break
  }
  [$block findInst ANTENNA_$number] rename ANTENNA_$target
}
puts "eco: [llength $free] diode numbers free, diodes renumbered to 1 to [llength $numbers]"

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
