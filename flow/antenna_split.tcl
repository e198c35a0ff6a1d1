# ANTENNA SPLIT
# The last step before the final stage, in the base flow (after the ECO rounds)
# and in the ECO revision (after its repair round). Input SPLIT_INPUT, output
# folder SPLIT_OUT. A database with no antenna violation is written unchanged.
set stage_input $::env(SPLIT_INPUT)
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source flow/settings/antenna.tcl
set out $::env(SPLIT_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS STILL OVER THE RULE
# Diodes did not mend cfg.cfg_tx_seq[38] in six rounds (eco_layout_14c), so a
# gate input that still breaks the rule gets a buffer beside it, whose larger
# input takes the long wire. The gate keeps a short branch of its own.
check_antennas -report_file $out/antenna_before.rpt
set pins {}
set channel [open $out/antenna_before.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    set current $pin
  } elseif {[string match "*(VIOLATED)*" $line] && [lsearch -exact $pins $current] < 0} {
    lappend pins $current
  }
}
close $channel
puts "antenna: [llength $pins] gate inputs over the antenna rule"
if {[llength $pins] == 0} {
  write_db $out/$top.odb
  exit 0
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set antenna_buffer sg13g2_buf_4   ;# input area well over a small gate's
set touched {}
set count 0
foreach pin $pins {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  lappend touched [$iterm getNet]
  set box [$iterm getBBox]
  set name "antenna_split_[incr count]"
  insert_buffer -buffer_cell $antenna_buffer -load_pins [list [sta::find_pin $pin]] -buffer_name $name \
    -net_name ${name}_net -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
set_thread_count $split_route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [check_antennas -report_file $out/antenna.rpt]
set errors 0
set channel [open $out/drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type*" $line]} {
    incr errors
  }
}
close $channel
puts "antenna: $count buffers at antenna pins, $violations nets with antenna violations, $errors router violations"
if {$violations || $errors} {
  exit 1
}
write_db $out/$top.odb
