# ROUNDS
# The first round reads the routed database, and each later round the one
# before it with its extraction, so that the nets a round changes are timed
# routed by the next.
set stage_input $::env(ECO_INPUT)
set eco_round $::env(ECO_ROUND)
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/diodes.tcl
set out $::env(ECO_OUT)
file mkdir $out
set ::clock_tree_built 1
set block [ord::get_db_block]

# ECO REPAIR ON THE ROUTED DATABASE
# What the repairs before routing could not see (the real wires and their
# coupling) is repaired here on extracted parasitics: slew and capacitance,
# then setup, then hold. Only the nets whose pins were added, removed, moved
# or resized lose their wires and are routed again; every other wire stays.

# PARASITICS
# Sign-off's corners, extracted as the final stage extracts them, in a session
# of its own (flow/extract.tcl): extraction rewrites the wires it reads.
# Every net first gets a placement estimate, which the extraction then replaces
# on every routed net. The nets that repair creates or changes are estimated
# again from placement instead of being timed without a wire (EST-0027): in
# flow_14a and flow_14b a sg13g2_buf_1 that repair put on a clock-gate enable
# read +0.005 ns that way and drove 275 fF (-1.27 ns) once routed. The fillers
# go and incremental global routing starts before the estimate, because
# either one afterwards stops on an inconsistent parasitics state (EST-0104).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $out/routed_slow.spef
read_spef -corner fast $out/routed_fast.spef
read_spef -corner typ $out/routed.spef
source flow/wire_check.tcl
puts "eco: [llength [nonorthogonal_nets $block]] routed wires the detailed router cannot read, as read"
read_constraints $flow_sdc
set_max_transition $repair_max_slew [current_design]
# The integrator loop is repaired to the margin of flow/settings/loop.tcl.
source flow/loop.tcl
apply_loop_margin

# ESTIMATE AGAINST EXTRACTION
# A net that repair touches is estimated again from placement even where its
# wire stays as routed, and the estimate lacks the detours and coupling of the
# extraction: in flow_14c's third round the worst endpoint read +0.165 ns after
# repair and -0.108 ns routed, with its nets 15 to 26% lighter than extracted.
# The estimate's signal wire capacitance is scaled by corner to match.
set scales [lindex $eco_estimate_capacitance_scales [expr {$eco_round - 1}]]
if {[llength $scales]} {
  set channel [open $rc_script]
  set text [read $channel]
  close $channel
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    puts "eco: no signal wire RC in $rc_script"
    exit 1
  }
  foreach {corner scale} $scales {
    set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  puts "eco: estimated signal wire capacitance scaled by $scales"
}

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

# CLOCK SLEW AT THE REGISTERS
# Some leaves of the gated subtrees reach registers far apart (flow_13b: a
# sg13g2_buf_16 leaf drove five registers over 1,900 um, 0.63 ns of clock slew
# at the slow corner and 0.61 ns at the typical one, where the limit is
# 150 ps). The slew there is the wire's, so it is much the same at every
# corner. Every load of such a leaf is grouped by position, within the
# cluster diameter and the fanout limit, behind a buffer at the group's
# centre; all its registers then get the same extra stage, and hold repair
# below takes up the change in skew.
# Only the tree's last level is regrouped: every load must be a register's
# clock pin or a cell that drives nothing (dummy loads, antenna diodes). A
# buffer on a trunk net between clock buffers delays every branch below it
# (flow_13b had sg13g2_buf_8 clock_leaf cells in its trunk).
proc clock_leaf_driver {net} {
  global clock_gate_cell
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match clock_split* $name]
          || [string match clock_leaf* $name] || $master eq $clock_gate_cell} {
        return $iterm
      }
      return {}
    }
  }
  return {}
}
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks $pin 1
}
proc register_leaf {net} {
  global register_clocks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_clocks $pin] && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}
set dbu [$block getDbUnitsPerMicron]
set diameter [expr {int($cts_cluster_diameter * $dbu)}]
set wide_leaves {}
foreach net [$block getNets] {
  if {[clock_leaf_driver $net] eq "" || ![register_leaf $net]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [sta::get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $eco_clock_slew} {
    lappend wide_leaves $net
  }
}
set leaf_groups 0
foreach net $wide_leaves {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [$box xCenter] [$box yCenter] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    if {[llength $group]} {
      set xs [lmap member $group {lindex $member 0}]
      set ys [lmap member $group {lindex $member 1}]
      lappend xs $x
      lappend ys $y
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $diameter
          || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $diameter
          || [llength $group] >= $cts_cluster_size} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  lappend groups $group
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lappend pins [sta::find_pin [lindex $load 2]]
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set leaf_name "clock_leaf_[incr leaf_groups]"
    insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins -buffer_name $leaf_name \
      -net_name ${leaf_name}_net \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
  }
}
puts "eco: [llength $wide_leaves] clock leaves over [expr {$eco_clock_slew * 1000}] ps, $leaf_groups groups buffered"

# SRAM INPUT DRIVERS
# Long routed nets into SRAM data, mask and address pins reached 0.706 ns of
# slew at the slow corner (flow_14b) against the macro's 0.595 ns, below the
# flow's own 0.8 ns repair limit. A pin over the ECO's limit gets a buffer
# just outside the pin halo, as each DOUT pin got at the tree stage. The
# pin's own diode (flow/sram_diodes.tcl) moves with it onto the new net.
set sram_input_drivers 0
set diode_reach [expr {round($diode_macro_reach * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $sram_clock_pin} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[sta::get_property $pin slew_max] <= $eco_sram_input_slew} {
      continue
    }
    set box [$iterm getBBox]
    set loads [list $pin]
    foreach other [[$iterm getNet] getITerms] {
      set diode [$other getInst]
      if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} {
        set diode_box [$other getBBox]
        if {abs([$diode_box xCenter] - [$box xCenter]) + abs([$diode_box yCenter] - [$box yCenter]) <= $diode_reach} {
          lappend loads [sta::find_pin "[$diode getName]/[[$other getMTerm] getName]"]
        }
      }
    }
    set y [expr {[$box yCenter] + $side * int($sram_dout_distance * $dbu)}]
    set name "sram_input_[incr sram_input_drivers]"
    insert_buffer -buffer_cell $sram_dout_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "eco: $sram_input_drivers SRAM inputs over [expr {$eco_sram_input_slew * 1000}] ps given a driver"

# SETUP
# Only sizing, pin swaps and buffering: with incremental global routing open,
# the unbuffering move stopped on a net without a routed segment (GRT-0703).
repair_design
repair_timing -setup -setup_margin [lindex $eco_setup_margins [expr {$eco_round - 1}]] -repair_tns 100 -max_passes $repair_setup_passes \
  -sequence $eco_setup_moves

# SCAN CONNECTIONS
# A hold miss at a scan data input (SCD, a connection that only shift uses)
# is mended on that branch alone, by a delay cell beside the register, so
# that the functional loads of the same output keep their timing. A cell that
# is not enough is replaced by the next longer one, and after the longest a
# further cell is added in front of the pin. Hold repair takes what is left.
set scan_hold_cells 0
for {set round 0} {$round < $eco_scan_hold_rounds} {incr round} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    if {[string match */SCD [get_full_name [$end pin]]]} {
      lappend misses [$end pin]
    }
  }
  if {![llength $misses]} {
    break
  }
  puts "eco: scan hold round $round, [llength $misses] scan data inputs under [expr {$eco_hold_margin * 1000}] ps"
  foreach pin $misses {
    set iterm [sta::sta_to_db_pin $pin]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set step -1
    if {$driver ne "" && [string match scan_hold_* [$driver getName]]} {
      set step [lsearch -exact $eco_scan_hold_cells [[$driver getMaster] getName]]
    }
    if {$step >= 0 && $step < [llength $eco_scan_hold_cells] - 1} {
      replace_cell [get_cells [$driver getName]] [lindex $eco_scan_hold_cells [expr {$step + 1}]]
      continue
    }
    set box [$iterm getBBox]
    set name "scan_hold_[incr scan_hold_cells]"
    insert_buffer -buffer_cell [lindex $eco_scan_hold_cells 0] -load_pins [list $pin] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
puts "eco: $scan_hold_cells delay cells on scan data inputs"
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
# A wire that the router cannot read stops the whole route; none is expected
# now that extraction runs in a session of its own, and any found is removed
# and routed again from its net's guides.
set unreadable [nonorthogonal_nets $block]
foreach net $unreadable {
  puts "eco: unreadable wire on [$net getName], [llength [$net getGuides]] guides, wire removed"
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $unreadable] routed wires the detailed router cannot read, before routing"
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
