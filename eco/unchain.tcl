set stage_input $::env(UNCHAIN_INPUT)
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source eco/settings.tcl
set out $::env(UNCHAIN_OUT)
file mkdir $out
set block [ord::get_db_block]

# REBUFFER CHAINS
# The layout stage's second setup round strung up to 20 single-load
# rebuffer cells within a few microns on the integrator's carry paths
# (eco_layout_16b: 2.4 ns of pure delay on pi.freq_integ[13]), and the
# following rounds only resized around them. Each chain is cut down to its
# last cell, which keeps driving the chain's wire: removed whole, the chains
# left weak gates on those wires (eco_layout_16b: an sg13g2_o21ai_1 at
# 0.57 ns), and the final stage read -0.731 ns.
set chain_length 3              ;# cells in series, the shortest chain cut

proc chain_cell {inst} {
  expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
        && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
  }]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    return [lindex $loads 0]
  }
  return NULL
}

set chains {}
foreach inst [$block getInsts] {
  if {![chain_cell $inst]} {
    continue
  }
  set input [pin_net $inst 0]
  set driver NULL
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [chain_cell $driver] && [single_load $input] ne "NULL"} {
    continue
  }
  set cells [list $inst]
  while {[set next [single_load [pin_net [lindex $cells end] 1]]] ne "NULL" && [chain_cell $next]} {
    lappend cells $next
  }
  set output [pin_net [lindex $cells end] 1]
  if {[llength $cells] >= $chain_length && [llength [$output getBTerms]] == 0} {
    lappend chains [list $input $output $cells]
  }
}

set removed 0
foreach chain $chains {
  lassign $chain input output cells
  puts "eco: [llength $cells] rebuffer cells in series from [$input getName] to [$output getName]"
  incr removed [llength $cells]
}
puts "eco: [llength $chains] chains of $chain_length or more rebuffer cells, $removed cells, [expr {$removed - [llength $chains]}] removed"
if {!$removed} {
  write_db $out/$top.odb
  exit 0
}

# REMOVAL AND ROUTE
# The last cell's input moves to the chain's input net, and the other cells
# and their nets go. Only the input net is routed again. remove_buffers
# stops here with GRT-0703 while incremental global routing is open, as
# unbuffering did in flow/eco.tcl.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
set rerouted {}
foreach chain $chains {
  lassign $chain input output cells
  set last [lindex $cells end]
  set dropped [lrange $cells 0 end-1]
  set nets [lmap inst $dropped { pin_net $inst 1 }]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach inst $dropped {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  dict set rerouted [$input getName] 1
}
puts "eco: [dict size $rerouted] chain inputs routed again"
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
filler_placement $fill_cells
global_connect
set_thread_count $eco_route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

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
if {$errors > 0} {
  exit 1
}

write_db $out/$top.odb
