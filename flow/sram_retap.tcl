# SRAM CLOCK TAPS ON THE ROUTED DATABASE
# The clock tree stage trims each SRAM tap on placement estimates. Routed, the
# trunk's west half is slower than its east half (flow_18a: clock_trunk_2_1
# 0.433 ns at slow against 0.250 ns for clock_trunk_2_3), so the SRAMs below
# it, jbuf.g_bank[0] and g_bank[3], led the register mean by 0.720 and
# 0.734 ns at slow and 0.248 and 0.251 ns at fast, under the fast bound of
# make check-clocks. Here every tap is measured on the routed wires (the
# extraction of RETAP_INPUT, in a session of its own, under RETAP_SPEF), and
# a tap under the window moves one level towards the root: its buffer takes
# its input from the net ahead of the buffer that drove it and is placed
# beside that buffer, so the long wire to the SRAM hangs on the tap buffer and
# the tree's own nets keep their loads. A database with no tap to move is
# written unchanged. Input RETAP_INPUT, output folder RETAP_OUT.
set stage_input $::env(RETAP_INPUT)
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source flow/settings/retap.tcl
set out $::env(RETAP_OUT)
set spef $::env(RETAP_SPEF)
file mkdir $out
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow ${spef}_slow.spef
read_spef -corner fast ${spef}_fast.spef
read_spef -corner typ ${spef}.spef
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# OFFSETS
# Measured as the clock tree stage measures them: the register mean less the
# SRAM clock pin's arrival, by corner.
proc pin_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk $corner]} {
    error "no core_clk arrival at $pin at the $corner corner"
  }
  return [expr {[dict get $times core_clk $corner] * 1e9}]
}
set corners {slow fast}
foreach corner $corners {
  set mean($corner) [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] $corner] * 1e9}]
}
set trim_low [expr {$sram_clock_offset - $sram_trim_tolerance}]
set trim_high [expr {$sram_clock_offset + $sram_trim_tolerance}]
set least(slow) $trim_low
set least(fast) $retap_fast_least

set report [open $out/retap.rpt w]
puts $report [format "%-36s %-14s %8s %8s %10s %10s  %s" sram tap slow_ns fast_ns slow_after fast_after action]
set moves {}
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin "[$inst getName]/$sram_clock_pin"
  set tap [[[$inst findITerm $sram_clock_pin] getNet] getITerms]
  set buffer {}
  foreach iterm $tap {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sram_clock_* [$buffer getName]]} {
    puts "retap: $pin is not driven by an SRAM tap buffer"
    exit 1
  }
  set late 0
  foreach corner $corners {
    set offset($corner) [expr {$mean($corner) - [pin_arrival $pin $corner]}]
    if {$offset($corner) < $least($corner)} {
      set late 1
    }
  }
  set action kept
  set after(slow) $offset(slow)
  set after(fast) $offset(fast)
  if {$late} {
    # The buffer ahead of the tap, which the move skips.
    set input_net [[$buffer findITerm A] getNet]
    set driver {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set skipped_master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    if {![string match sg13g2_buf_* $skipped_master] && ![string match sg13g2_dlygate* $skipped_master]} {
      set action "late, and the net ahead of its tap is not driven by a buffer"
      incr failures
    } else {
      foreach corner $corners {
        set skipped($corner) [expr {[pin_arrival "[$driver getName]/X" $corner] - [pin_arrival "[$driver getName]/A" $corner]}]
        set after($corner) [expr {$offset($corner) + $skipped($corner)}]
      }
      if {$after(slow) > $trim_high} {
        set action [format "late, and a move past %s would lead by %.3f ns at slow" [$driver getName] $after(slow)]
        incr failures
      } else {
        set action "moved ahead of [$driver getName]"
        lappend moves [list $buffer $driver]
      }
    }
  }
  puts $report [format "%-36s %-14s %8.3f %8.3f %10.3f %10.3f  %s" [$inst getName] [$buffer getName] \
    $offset(slow) $offset(fast) $after(slow) $after(fast) $action]
}
puts $report [format "register mean %.3f ns at slow, %.3f ns at fast; window %.2f..%.2f ns at slow, from %.2f ns at fast" \
  $mean(slow) $mean(fast) $trim_low $trim_high $retap_fast_least]
close $report
puts [exec cat $out/retap.rpt]
if {$failures} {
  puts "retap: $failures taps are late and cannot move"
  exit 1
}
puts "retap: [llength $moves] taps moved"
if {[llength $moves] == 0} {
  write_db $out/$top.odb
  exit 0
}

# MOVE
# Every other cell is locked while the moved buffers are legalised beside
# their new drivers, and only the nets whose pins moved lose their wires.
remove_fillers
global_route -start_incremental
set moved [lmap move $moves {[lindex $move 0] getName}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched {}
foreach move $moves {
  lassign $move buffer driver
  set old_net [[$buffer findITerm A] getNet]
  set new_net [[$driver findITerm A] getNet]
  lappend touched $old_net $new_net [[$buffer findITerm X] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $new_net
  lassign [$driver getLocation] x y
  set side [expr {[[$driver getMaster] getWidth] + 2 * [[$buffer getMaster] getWidth]}]
  $buffer setLocation [expr {$x + $side}] $y
  $buffer setPlacementStatus PLACED
  puts "retap: [$buffer getName] takes [$new_net getName] beside [$driver getName]"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "retap: $message"
  exit 1
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
filler_placement $fill_cells
global_connect
set_thread_count $retap_route_threads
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
puts "retap: $violations nets with antenna violations, $errors router violations"
if {$violations || $errors} {
  exit 1
}
write_db $out/$top.odb
