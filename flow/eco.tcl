set stage_input build/flow/route/ces.odb
source flow/load.tcl
set out build/flow/eco
file mkdir $out
set ::clock_tree_built 1
set block [ord::get_db_block]

# ECO REPAIR ON THE ROUTED DATABASE
# What the repairs before routing could not see (the real wires and their
# coupling) is repaired here on extracted parasitics: slew and capacitance,
# then setup, then hold. Only the nets whose pins were added, removed, moved
# or resized lose their wires and are routed again; every other wire stays.

# EXTRACTION
# The same rules and corner model as the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/routed.spef
read_spef $out/routed.spef
read_constraints $flow_sdc
set_max_transition $repair_max_slew [current_design]

proc report_state {file} {
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_state $out/before.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/before_setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/before_hold_endpoints.rpt

# The cells and connections before the repair, to find what it changed.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes $repair_setup_passes
repair_timing -hold -hold_margin $eco_hold_margin

# The legaliser would also move and flip cells that the repair left alone
# (flow_12f: 75,071 nets would have lost their wires), so every unchanged cell
# is locked while the new and resized cells are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "eco: $message"
  exit 1
}

# NETS TO ROUTE AGAIN
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets changed, $destroyed routed wires removed"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set channel [open $out/congestion.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $channel
}
puts "eco: global route overflow $overflow"
if {$overflow > 0} {
  exit 1
}

# ROUTE
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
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
estimate_parasitics -placement
report_state $out/after_placement_estimate.rpt
