# Clock network, register arrivals, cell count and vectorless power of one
# database at placement parasitics. DB names the database, OUT the report prefix.
source flow/settings/kit.tcl
set_thread_count $threads

# CORNERS
define_corners slow fast typ
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${jbuf_macro}_typ_1p20V_25C.lib $sram_dir/lib/${template_macro}_typ_1p20V_25C.lib]
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}

read_db $::env(DB)
source $rc_script
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set out $::env(OUT)

# CLOCK NETWORK
# Walked from core_clk through buffers, delay cells and clock gates. The tree
# builder's dummy loads (clkload*) end a branch.
set counts [dict create]
set registers {}
set gated_registers 0
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts sram
      continue
    }
    if {[string match clkload* [$inst getName]]} {
      dict incr counts "dummy load [expr {$gated ? {behind a gate} : {free}}]"
      continue
    }
    switch -glob $master {
      *slgcp* {
        set kind gate
      }
      *dlygate* {
        set kind delay
      }
      *buf* {
        set kind buffer
      }
      *inv* {
        set kind inverter
      }
      *antenna* {
        dict incr counts antenna
        continue
      }
      default {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers "[$inst getName]/CLK"
          dict incr counts register
          if {$gated} {
            incr gated_registers
          }
        } else {
          dict incr counts "other $master/[[$iterm getMTerm] getName]"
        }
        continue
      }
    }
    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict incr counts $kind
    dict incr counts "$kind $master"
    dict incr counts "$kind [expr {$gated ? {behind a gate} : {free}}]"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$gated || $kind eq "gate"}]]
      }
    }
  }
}
set channel [open $out.txt w]
foreach key [lsort [dict keys $counts]] {
  puts $channel [format "%-40s %d" $key [dict get $counts $key]]
}
puts $channel [format "%-40s %d" "gated register" $gated_registers]

# REGISTER ARRIVALS
report_worst_slack -max > /dev/null
foreach corner {slow fast} {
  set times {}
  foreach pin $registers {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $arrival core_clk $corner]} {
      lappend times [expr {[dict get $arrival core_clk $corner] * 1e9}]
    }
  }
  set times [lsort -real $times]
  puts $channel [format "%-40s %d of %d, %.3f / %.3f / %.3f ns, spread %.3f ns" "insertion $corner" \
    [llength $times] [llength $registers] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# CLOCK-PIN SLEW
foreach corner {typ slow fast} {
  set scene [sta::find_scene $corner]
  set slews {}
  foreach pin $registers {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    lappend slews [expr {1000 * [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 4]}]
  }
  set slews [lsort -real $slews]
  puts $channel [format "%-40s %.1f / %.1f / %.1f ps, %d over 150 ps" "clock-pin slew $corner, mean / 99% / max" \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [lindex $slews [expr {int(0.99 * [llength $slews])}]] \
    [lindex $slews end] [llength [lmap slew $slews {expr {$slew > 150 ? 1 : [continue]}}]]]
}

# CELLS
# Standard cells of type CORE only, so fillers, taps and diodes stay out.
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $channel [format "%-40s %d" "standard cells" $cells]
puts $channel [format "%-40s %.0f um2" "standard-cell area" $area]
close $channel
report_design_area >> $out.txt

# POWER
# No workload is simulated here: inputs take OpenSTA's default activity and
# the clocks their period, at the typical corner.
report_power -corner typ -digits 3 > $out.power.rpt

# FREE TREE POWER
# Cells ahead of every clock gate toggle with the clock whatever the workload,
# so their vectorless power is the one clock figure that compares between
# netlists. Each cell carries its internal power and the switching power of
# the net it drives, register clock pins included. The gates' own power
# depends on their enables, so it is listed and left out of the total.
set classes [dict create]
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *antenna* $master]} {
      continue
    }
    switch -glob -- $name {
      clock_trunk_* { set class trunk }
      clock_tile_* { set class "tile tap" }
      clkload* { set class "dummy load" }
      clock_balance_* { set class "balance cell" }
      sram_clock_* { set class "SRAM clock tap" }
      default {
        if {[string match *slgcp* $master]} {
          set class "clock gate"
        } elseif {[string match *buf* $master] || [string match *dlygate* $master]} {
          set class "tile tree"
        } else {
          continue
        }
      }
    }
    set power [lindex [sta::instance_power [sta::find_instance $name] [sta::find_scene typ]] 3]
    dict set classes $class count [expr {[dict exists $classes $class count] ? [dict get $classes $class count] + 1 : 1}]
    dict set classes $class mw [expr {([dict exists $classes $class mw] ? [dict get $classes $class mw] : 0) + $power * 1e3}]
    dict incr classes "$class $master"
    if {$class ne "clock gate" && $class ne "dummy load"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set channel [open $out.free_tree.txt w]
set total 0.0
foreach class {trunk "tile tap" "tile tree" "balance cell" "dummy load" "SRAM clock tap" "clock gate"} {
  if {![dict exists $classes $class count]} {
    continue
  }
  set mw [dict get $classes $class mw]
  if {$class ne "clock gate"} {
    set total [expr {$total + $mw}]
  }
  puts $channel [format "%-16s %6d cells %8.3f mW" $class [dict get $classes $class count] $mw]
  foreach key [lsort [dict keys $classes "$class sg13g2_*"]] {
    puts $channel [format "  %-30s %6d" [lindex $key end] [dict get $classes $key]]
  }
}
puts $channel [format "%-16s %15s %8.3f mW" "free tree" "" $total]
close $channel
