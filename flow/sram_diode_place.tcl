# SRAM PIN DIODES: PINS AND PLACEMENT
# check_antennas reads an SRAM pin's metal and gate from the LEF alone, and
# make antenna-strict found Metal4 ratios of up to 253 against 200 at gates
# inside the jbuf banks (flow_18b), whose own wire takes up to 41% of the
# limit. Every SRAM input therefore gets a diode in the nearest free sites,
# which lie in the pin-edge keep-out, and so does every gate that an SRAM
# output drives, since that net reaches the driver only through the pin's
# layer. Pins that already have a diode of their net within reach are left as
# they are.
#
# Sourced by flow/grt.tcl, ahead of the global route, and by
# flow/sram_diodes.tcl on a routed database. Both have loaded the database
# and sourced flow/settings/diodes.tcl. sram_diode_targets lists the pins
# without a diode; place_sram_diodes places and connects their diodes, gives
# up the keep-out rows that hold them, and returns the nets it touched.

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# A diode of the net within reach of the pin
proc guarded {iterm reach} {
  lassign [pin_center $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {[is_diode [$other getInst]]} {
      lassign [pin_center $other] diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# The SRAMs in name order
proc sram_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
}

# PINS TO GUARD
# Every SRAM input and every gate input on a net that an SRAM output drives,
# without a diode of its net within reach
proc sram_diode_targets {block} {
  global diode_macro_reach diode_gate_reach
  set dbu [$block getDbUnitsPerMicron]
  set macro_reach [expr {round($diode_macro_reach * $dbu)}]
  set gate_reach [expr {round($diode_gate_reach * $dbu)}]
  set targets {}
  set macro_pins 0
  set gates 0
  set macros [sram_macros $block]
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        incr macro_pins
        if {![guarded $iterm $macro_reach]} {
          lappend targets $iterm
        }
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && ![is_diode $inst]} {
            incr gates
            if {![guarded $load $gate_reach]} {
              lappend targets $load
            }
          }
        }
      }
    }
  }
  puts "diodes: [llength $macros] SRAMs, $macro_pins inputs and $gates gates driven by their outputs, [llength $targets] without a diode"
  return $targets
}

# The free run of sites nearest the pin over every row in reach, as
# {distance row_index first_site}
proc nearest_slot {x y} {
  global diode_wanted diode_sites_free diode_site_width diode_sites diode_free_run diode_reach_x diode_reach_y
  set best {}
  dict for {index entry} $diode_wanted {
    lassign $entry row y0 center x0 x1
    set dy [expr {abs($center - $y)}]
    if {$dy > $diode_reach_y || ([llength $best] && $dy >= [lindex $best 0])} {
      continue
    }
    set count [string length $diode_sites_free($index)]
    set start [expr {round(double($x - $x0) / $diode_site_width - $diode_sites / 2.0)}]
    set start [expr {min(max($start, 0), $count - $diode_sites)}]
    set right [string first $diode_free_run $diode_sites_free($index) $start]
    set left [string last $diode_free_run $diode_sites_free($index) [expr {$start + $diode_sites - 1}]]
    foreach first [list $right $left] {
      if {$first < 0} {
        continue
      }
      set dx [expr {abs($x0 + ($first + $diode_sites / 2.0) * $diode_site_width - $x)}]
      set distance [expr {$dx + $dy}]
      if {$dx <= $diode_reach_x && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $index $first]
      }
    }
  }
  return $best
}

# Marks the sites of a box in every wanted row at the box's height, or that
# it overlaps, as taken
proc take_sites {index bx0 bx1} {
  global diode_wanted diode_sites_free diode_site_width
  lassign [dict get $diode_wanted $index] row y0 center x0 x1
  if {$bx1 <= $x0 || $bx0 >= $x1} {
    return
  }
  set first [expr {max(0, ($bx0 - $x0) / $diode_site_width)}]
  set last [expr {min([string length $diode_sites_free($index)], ($bx1 - $x0 + $diode_site_width - 1) / $diode_site_width) - 1}]
  set diode_sites_free($index) [string replace $diode_sites_free($index) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
}

# PLACEMENT AND CONNECTION
# Every diode stands on a free site of its row, so no other cell moves. The
# diodes are listed in OUT/diodes.rpt. Returns the touched nets.
proc place_sram_diodes {block targets out} {
  global diode_cell diode_search_y diode_search_x
  global diode_wanted diode_sites_free diode_site_width diode_sites diode_free_run diode_reach_x diode_reach_y
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set macros [sram_macros $block]

  # FREE SITES
  # Each row near a pin keeps a string of its sites, 1 where a cell stands.
  # Rows are cut at the macros, so several can share a height.
  set diode_reach_y [expr {round($diode_search_y * $dbu)}]
  set diode_reach_x [expr {round($diode_search_x * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yCenter] [$box xMin] [$box xMax] [$box yMax]]
  }
  set diode_wanted {}
  foreach iterm $targets {
    lassign [pin_center $iterm] x y
    set index 0
    foreach entry $rows {
      lassign $entry row y0 center x0 x1
      if {abs($center - $y) <= $diode_reach_y && $x0 - $diode_reach_x <= $x && $x <= $x1 + $diode_reach_x} {
        dict set diode_wanted $index $entry
      }
      incr index
    }
  }
  set diode_site_width [[[lindex $rows 0 0] getSite] getWidth]
  set diode_sites [expr {[$diode_master getWidth] / $diode_site_width}]
  set diode_free_run [string repeat 0 $diode_sites]
  set taken_run [string repeat 1 $diode_sites]

  # The pin-edge keep-outs take the SRAM diodes, every other hard blockage
  # stays closed.
  set pin_edge_blockages {}
  set closed {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set side {}
    foreach macro $macros {
      set edge [$macro getBBox]
      if {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin]} {
        if {[$macro getOrient] eq "MX" && [$box yMin] == [$edge yMax]} {
          set side above
        } elseif {[$macro getOrient] eq "R0" && [$box yMax] == [$edge yMin]} {
          set side below
        }
      }
    }
    if {$side ne ""} {
      lappend pin_edge_blockages [list $blockage $side]
    } else {
      lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set heights {}
  array unset diode_sites_free
  dict for {index entry} $diode_wanted {
    lassign $entry row y0
    set diode_sites_free($index) [string repeat 0 [$row getSiteCount]]
    dict lappend heights $y0 $index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $heights [$box yMin]]} {
      continue
    }
    foreach index [dict get $heights [$box yMin]] {
      take_sites $index [$box xMin] [$box xMax]
    }
  }
  dict for {index entry} $diode_wanted {
    lassign $entry row y0 center x0 x1 y1
    foreach box $closed {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        take_sites $index $bx0 $bx1
      }
    }
  }

  set touched {}
  set count 0
  set report [open $out/diodes.rpt w]
  puts $report "diode pin net distance_um"
  foreach iterm $targets {
    lassign [pin_center $iterm] x y
    set slot [nearest_slot $x $y]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![llength $slot]} {
      puts "diodes: no free sites within reach of $pin"
      exit 1
    }
    lassign $slot distance index first
    lassign [dict get $diode_wanted $index] row y0 center x0
    set diode_sites_free($index) [string replace $diode_sites_free($index) $first [expr {$first + $diode_sites - 1}] $taken_run]
    while {[$block findInst "sram_diode_[incr count]"] ne "NULL"} {}
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$count"]
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {$x0 + $first * $diode_site_width}] $y0
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    [$diode findITerm A] connect $net
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
    puts $report [format "%s %s %s %.2f" [$diode getName] $pin [$net getName] [expr {$distance / double($dbu)}]]
  }
  close $report

  # Each pin-edge keep-out gives up the rows that hold diodes, from the macro
  # side.
  foreach entry $pin_edge_blockages {
    lassign $entry blockage side
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    set below [expr {$side eq "below"}]
    set edge [expr {$below ? $by1 : $by0}]
    foreach inst [$block getInsts] {
      if {![string match sram_diode_* [$inst getName]]} {
        continue
      }
      set diode [$inst getBBox]
      if {[$diode xMax] > $bx0 && [$diode xMin] < $bx1 && [$diode yMax] > $by0 && [$diode yMin] < $by1} {
        set edge [expr {$below ? min($edge, [$diode yMin]) : max($edge, [$diode yMax])}]
      }
    }
    odb::dbBlockage_destroy $blockage
    if {$below && $edge > $by0} {
      odb::dbBlockage_create $block $bx0 $by0 $bx1 $edge
    } elseif {!$below && $edge < $by1} {
      odb::dbBlockage_create $block $bx0 $edge $bx1 $by1
    }
  }
  if {[catch {check_placement -verbose} message]} {
    puts "diodes: $message"
    exit 1
  }
  puts "diodes: [llength $targets] diodes placed on [llength $touched] nets"
  return $touched
}
