set stage_input build/flow/place/ces.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set out build/flow/cts
file mkdir $out
read_constraints $flow_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition $repair_max_slew [current_design]

# SRAM CLOCK PINS
# The SRAMs are kept out of the tree and hung on it afterwards, one level
# closer to the root than their registers, so they are clocked ahead of them
# by the planned offset.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# SRAM OUTPUT DRIVERS
# Routed DOUT nets reached 92 fF at the slow corner against the macro's 64 fF
# limit (flow_13b), and repair does not buffer nets that a macro drives. Each
# DOUT pin gets its own buffer just outside the pin halo.
set dbu [$block getDbUnitsPerMicron]
set dout_drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {[$box yCenter] + $side * int($sram_dout_distance * $dbu)}]
    set name "sram_dout_[incr dout_drivers]"
    insert_buffer -buffer_cell $sram_dout_buffer -net [sta::find_net [[$iterm getNet] getName]] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "cts: $dout_drivers SRAM output drivers"

# CLOCK TILES
# The core is cut into 2^trunk_levels tiles, halving the longer side at each
# level. The trunk reaches every tile centre through the same number of
# buffers and the same wire length, so the tiles start level.
set core [$block getCoreArea]
set tiles [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set halves {}
  foreach box $tiles {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set xm [expr {($x0 + $x1) / 2}]
      lappend halves [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]
    } else {
      set ym [expr {($y0 + $y1) / 2}]
      lappend halves [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]
    }
  }
  set tiles $halves
}
proc tile_of {x y} {
  global tiles
  set index 0
  foreach box $tiles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  error "point $x $y lies outside every clock tile"
}

# CLOCK GATES PER TILE
# Gated groups follow the RTL's enables, not the floorplan: a jitter-buffer
# entry gate clocked 82 registers over 2.5 mm, and its 41-buffer subtree set
# the insertion delay that the builder then added to every other branch
# (flow_13b, 4.5 ns). A gate is cloned for each tile that holds its registers
# and placed at their centre, so every gated subtree stays inside one tile.
set gate_clones 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set gclk_net [[$inst findITerm GCLK] getNet]
  if {$gclk_net eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      dict lappend groups [tile_of [$box xCenter] [$box yCenter]] $iterm
    }
  }
  set first 1
  dict for {tile loads} $groups {
    set gate $inst
    set net $gclk_net
    if {!$first} {
      set name "clock_gate_clone_[incr gate_clones]"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set first 0
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $gate setPlacementStatus PLACED
    lappend gated_nets [$net getName]
  }
}
puts "cts: $gate_clones clock gates cloned, [llength $gated_nets] gated nets"

# CLOCK TRUNK
# core_clk: a buffered H-tree from the core centre to two taps in each tile,
# one for the free registers and one for the clock gates, which sit a few
# levels higher in their tile so that the gate and its subtree take up the
# difference.
proc trunk_node {name x y input master_name} {
  global block
  set trunk_master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
set trunk [list [list [trunk_node clock_trunk_0 [expr {([$core xMin] + [$core xMax]) / 2}] \
  [expr {([$core yMin] + [$core yMax]) / 2}] $port_net [lindex $trunk_buffers 0]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
for {set level 1} {$level < $trunk_levels} {incr level} {
  set next {}
  set index 0
  foreach node $trunk {
    lassign $node net box
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set xm [expr {($x0 + $x1) / 2}]
      set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    } else {
      set ym [expr {($y0 + $y1) / 2}]
      set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    }
    foreach half $halves {
      lassign $half hx0 hy0 hx1 hy1
      lappend next [list [trunk_node clock_trunk_${level}_[incr index] [expr {($hx0 + $hx1) / 2}] \
        [expr {($hy0 + $hy1) / 2}] $net [lindex $trunk_buffers $level]] $half]
    }
  }
  set trunk $next
}

# Each node of the last trunk level feeds the taps of the two tiles in its box.
set tile_sinks [dict create]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set kind [expr {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell ? "gates" : "registers"}]
  dict lappend tile_sinks "[tile_of [$box xCenter] [$box yCenter]] $kind" $iterm
}
set tap_nets {}
set index 0
foreach box $tiles {
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set parent {}
  foreach node $trunk {
    lassign [lindex $node 1] px0 py0 px1 py1
    if {$cx >= $px0 && $cx <= $px1 && $cy >= $py0 && $cy <= $py1} {
      set parent [lindex $node 0]
    }
  }
  foreach kind {registers gates} {
    if {![dict exists $tile_sinks "$index $kind"]} {
      continue
    }
    set net [trunk_node clock_tile_${index}_$kind $cx $cy $parent $tap_buffer]
    foreach iterm [dict get $tile_sinks "$index $kind"] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
  }
  incr index
}
puts "cts: [llength $trunk] trunk leaves, [llength $tap_nets] tile taps"

# REFERENCE CLOCK ROOT
# ref_clk has 65 registers: one root buffer at their centre.
set port_net [[$block findBTerm ref_clk] getNet]
set sinks [$port_net getITerms]
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  set box [$iterm getBBox]
  incr sum_x [$box xCenter]
  incr sum_y [$box yCenter]
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] ref_clk_root]
set root_net [odb::dbNet_create $block ref_clk_root_net]
$root_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
$root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
$root setPlacementStatus PLACED
detailed_placement

# CLOCK TREE
# The builder makes the tree of each tile tap, each gated net and the
# reference root, and leaves the trunk as built. The kit's fanout limit of 8
# holds for clock nets too, so leaf clusters are capped at 8 sinks.
set cts_options {}
if {!$cts_dummy_loads} {
  lappend cts_options -dont_use_dummy_load
}
if {$cts_max_cap_derate ne ""} {
  lappend cts_options -sink_buffer_max_cap_derate $cts_max_cap_derate
}
if {$cts_tree_buffer ne ""} {
  lappend cts_options -tree_buf $cts_tree_buffer
}
if {$cts_leaf_buffer ne ""} {
  lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets ref_clk_root_net] " "] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# CLOCK FANOUT
# The tree builder leaves a few small nets with more than 8 sinks. Their sinks
# are split in groups of 8 by position, each behind its own buffer.
set clock_splits 0
foreach net [$block getNets] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $cts_cluster_size} {
    continue
  }
  if {![string match clkbuf* [$driver getName]] && ![string match delaybuf* [$driver getName]]
      && [[$driver getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set ranked {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend ranked [list [$box xCenter] [$box yCenter] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set ranked [lsort -integer -index 0 $ranked]
  for {set first 0} {$first < [llength $ranked]} {incr first $cts_cluster_size} {
    set group [lrange $ranked $first [expr {$first + $cts_cluster_size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lappend pins [get_pins [lindex $load 2]]
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set dbu [$block getDbUnitsPerMicron]
    set split_name "clock_split_[incr clock_splits]"
    insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins -buffer_name $split_name \
      -net_name ${split_name}_net \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
  }
  puts "cts: [$net getName] split into groups of $cts_cluster_size"
}
detailed_placement
estimate_parasitics -placement

write_db $out/tree.odb

# CLOCK ARRIVAL
proc pin_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk $corner]} {
    return {}
  }
  return [expr {[dict get $times core_clk $corner] * 1e9}]
}

# BRANCH BALANCE
# A gated register sits behind its gate and a smaller subtree, a free one
# behind a deeper tile tree, and the two differ by up to a few tenths of a
# nanosecond. Each gate and each free tile tap is a branch. A branch whose
# registers arrive early against the 90th percentile of all registers, taken
# once after the tree is built, gets the next of a rising series of delay
# cells ahead of its input, at most two cells, and a late one steps back. A
# setting already tried ends the search.
proc pin_arrival_of {iterm corner} {
  pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner
}
proc branch_of {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      return [$driver findITerm CLK]
    }
    if {[string match clock_tile_*_registers [$driver getName]]} {
      return [$driver findITerm A]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set input [branch_of $clock_pin]
  if {$input ne ""} {
    dict lappend branches $input $clock_pin
  }
}
set branch_state [dict create]
dict for {input registers} $branches {
  dict set branch_state $input [dict create step 0 delays {} history {} done 0]
}
proc apply_branch {input} {
  global branch_state block branch_steps
  set state [dict get $branch_state $input]
  set delays [dict get $state delays]
  if {[llength $delays]} {
    set net [[[lindex $delays 0] findITerm A] getNet]
    foreach delay $delays {
      set output [[$delay findITerm X] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
    }
  } else {
    set net [$input getNet]
  }
  $input disconnect
  lassign [[$input getInst] getLocation] x y
  set delays {}
  foreach master [lindex $branch_steps [dict get $state step]] {
    set name "clock_balance_[incr ::balance_cells]"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend delays $delay
  }
  $input connect $net
  dict set branch_state $input delays $delays
}
set ::balance_cells 0
for {set round 1} {$round <= $branch_balance_rounds} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set means [dict create]
  set all {}
  dict for {input registers} $branches {
    set times {}
    foreach register $registers {
      set arrival [pin_arrival_of $register slow]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    if {[llength $times]} {
      dict set means $input [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend all {*}$times
    }
  }
  set all [lsort -real $all]
  if {$round == 1} {
    set target [lindex $all [expr {int(0.9 * [llength $all])}]]
  }
  puts [format "cts: balance round %d registers %.3f to %.3f ns, target %.3f ns" $round \
    [lindex $all 0] [lindex $all end] $target]
  set changed 0
  dict for {input mean} $means {
    set state [dict get $branch_state $input]
    if {[dict get $state done]} {
      continue
    }
    set step [dict get $state step]
    set history [dict get $state history]
    lappend history [list $step $mean]
    dict set branch_state $input history $history
    if {$mean < $target - $branch_tolerance && $step + 1 < [llength $branch_steps]} {
      incr step
    } elseif {$mean > $target + $branch_tolerance && $step > 0} {
      incr step -1
    } else {
      continue
    }
    if {[lsearch -exact [lmap tried $history {lindex $tried 0}] $step] >= 0} {
      set best [lindex [lsort -real -index 0 [lmap tried $history {
        list [expr {abs([lindex $tried 1] - $target)}] [lindex $tried 0]
      }]] 0]
      set step [lindex $best 1]
      dict set branch_state $input done 1
    }
    if {$step != [lindex $history end 0]} {
      dict set branch_state $input step $step
      apply_branch $input
      incr changed
    }
  }
  puts "cts: balance round $round changed $changed branches"
  if {$changed == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM TAPS
# The tap is the net on the path from the root to the nearest register whose
# arrival at the slow corner lies closest to the register mean less the offset.
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend chain [list $net $driver]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      # Nets below a clock gate are gated, and an SRAM tap must not be.
      set chain {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    }
  }
  return $chain
}

proc nearest_register_clock {x y} {
  global block
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    lappend ranked [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set inst [lindex $entry 1]
    if {[pin_arrival "[$inst getName]/CLK" slow] ne ""} {
      return [$inst findITerm CLK]
    }
  }
  error "no core_clk register found"
}

set slow_mean [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e9}]
set taps {}
set tap_state [dict create]
foreach entry $sram_pins {
  lassign $entry inst clock_net
  set iterm [$inst findITerm $sram_clock_pin]
  set pin_box [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set register [nearest_register_clock $x $y]
  set target [expr {$slow_mean - $sram_clock_offset - $sram_tap_buffer_delay}]
  set best {}
  set best_error 1e30
  set chain [clock_chain $register]
  set level -1
  foreach link $chain {
    incr level
    lassign $link net driver
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [pin_arrival $name slow]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_level $level
    }
  }
  set buffer_name "sram_clock_[llength $taps]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] $buffer_name]
  set tap_net [odb::dbNet_create $block "${buffer_name}_net"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $tap_net
  $iterm connect $tap_net
  set lift [expr {[$inst getOrient] eq "MX" ? 4 : -4}]
  $buffer setLocation [expr {int($x)}] [expr {int($y + $lift * [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend taps [list [$inst getName] [$best getName] $buffer_name]
  dict set tap_state $buffer_name [dict create sram [$inst getName] buffer $buffer \
    chain [lmap link $chain {lindex $link 0}] level $best_level step 0 delays {} history {} done 0]
  puts "cts: [$inst getName] tapped from [$best getName]"
}

# SRAM TAP TRIM
# A tree level is 0.3 to 1 ns, so the first pick can miss the offset by half
# a level or more (flow_13b: 0.595 to 1.859 ns against 0.9). Each tap is then
# measured and trimmed, all taps in one round: a tap that is late moves one
# level towards the root, and a tap that is early gets the next of a rising
# series of delay cells ahead of its buffer. A setting already tried ends the
# search at the best one measured.
set trim_low [expr {$sram_clock_offset - $sram_trim_tolerance}]
set trim_high [expr {$sram_clock_offset + $sram_trim_tolerance}]
proc apply_tap {name} {
  global tap_state block sram_trim_steps
  set state [dict get $tap_state $name]
  foreach delay [dict get $state delays] {
    set net [[$delay findITerm X] getNet]
    odb::dbInst_destroy $delay
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set buffer [dict get $state buffer]
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  set net [lindex [dict get $state chain] [dict get $state level]]
  lassign [$buffer getLocation] x y
  set delays {}
  foreach master [lindex $sram_trim_steps [dict get $state step]] {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_delay_[llength $delays]"]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_delay_[llength $delays]_net"]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend delays $delay
  }
  [$buffer findITerm A] connect $net
  dict set tap_state $name delays $delays
}
for {set round 1} {$round <= $sram_trim_rounds} {incr round} {
  estimate_parasitics -placement
  set mean [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e9}]
  set changed 0
  foreach name [dict keys $tap_state] {
    set state [dict get $tap_state $name]
    if {[dict get $state done]} {
      continue
    }
    set level [dict get $state level]
    set step [dict get $state step]
    set offset [expr {$mean - [pin_arrival "[dict get $state sram]/$sram_clock_pin" slow]}]
    set history [dict get $state history]
    lappend history [list $level $step $offset]
    dict set tap_state $name history $history
    puts [format "cts: trim round %d %s level %d step %d offset %.3f ns" $round [dict get $state sram] $level $step $offset]
    if {$offset >= $trim_low && $offset <= $trim_high} {
      dict set tap_state $name done 1
      continue
    }
    if {$offset < $trim_low} {
      if {$step > 0} {
        incr step -1
      } elseif {$level + 1 < [llength [dict get $state chain]]} {
        incr level
      } else {
        dict set tap_state $name done 1
        continue
      }
    } elseif {$step + 1 < [llength $sram_trim_steps]} {
      incr step
    } else {
      dict set tap_state $name done 1
      continue
    }
    if {[lsearch -exact [lmap tried $history {lrange $tried 0 1}] [list $level $step]] >= 0} {
      set best [lindex [lsort -real -index 0 [lmap tried $history {
        list [expr {abs([lindex $tried 2] - $sram_clock_offset)}] {*}[lrange $tried 0 1]
      }]] 0]
      lassign $best -> level step
      dict set tap_state $name done 1
    }
    dict set tap_state $name level $level
    dict set tap_state $name step $step
    apply_tap $name
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The budgets are taken again from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
# The integrator loop is repaired to the margin of flow/settings/loop.tcl.
source flow/loop.tcl
apply_loop_margin

proc report_offsets {file} {
  global taps sram_clock_pin
  set channel [open $file w]
  foreach corner {slow fast} {
    set mean [dict get [lindex [::clock_arrival::measure core_clk] 2] $corner]
    set mean [expr {$mean * 1e9}]
    puts $channel [format "%-6s register mean %.3f ns" $corner $mean]
    foreach tap $taps {
      set arrival [pin_arrival "[lindex $tap 0]/$sram_clock_pin" $corner]
      puts $channel [format "%-6s %-36s %.3f ns  offset %.3f ns" $corner [lindex $tap 0] \
        $arrival [expr {$mean - $arrival}]]
    }
  }
  close $channel
}
report_offsets $out/sram_offsets.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100 -max_passes $repair_setup_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "cts: $message"
  exit 1
}

write_db $out/$top.odb

# REPORTS
estimate_parasitics -placement
report_offsets $out/sram_offsets.rpt
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $out/hold_slow.rpt
report_tns -digits 3 > $out/summary.rpt
report_wns -digits 3 >> $out/summary.rpt
report_worst_slack -max -digits 3 >> $out/summary.rpt
report_worst_slack -min -digits 3 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
source flow/report_loop.tcl
