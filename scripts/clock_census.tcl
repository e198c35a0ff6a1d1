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
