set stage_input $::env(CHECK_DB)
set out $::env(CHECK_OUT)
if {![file exists $stage_input]} {
  puts "check_clocks: $stage_input does not exist"
  exit 1
}
source flow/load.tcl
source flow/settings/cts.tcl
file mkdir $out
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures {}

# OFFSET WINDOW
# The SRAM clock pins lead the register mean by the planned 0.9 ns at the slow
# corner. DIN hold needs 1.05 ns hold + 0.05 ns uncertainty - 0.45 ns register
# clock-to-output = 0.65 ns there, and the window is symmetric about the plan.
# At the fast corner the macro's DIN hold is 0.41 ns and the register's
# clock-to-output 0.20 ns (0.1 ns clock slew, 23 fF), so the offset, which
# shrinks there, must still reach 0.41 + 0.05 - 0.20 = 0.26 ns.
set planned_offset 0.9
set offset_tolerance 0.25
set fast_least_offset 0.26
set offset_window(slow) [list [expr {$planned_offset - $offset_tolerance}] [expr {$planned_offset + $offset_tolerance}]]
set offset_window(fast) [list $fast_least_offset [expr {$planned_offset + $offset_tolerance}]]
set sram_pattern *sram.macro
set sram_count 10
set root_fanout 8               ;# the kit's fanout limit, which a built tree keeps at its root

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/rc_corners.tcl
  write_corner_spefs $out/ces
  read_spef -corner slow $out/ces_slow.spef
  read_spef -corner fast $out/ces_fast.spef
  report_parasitic_annotation
  set parasitics "extracted with [file tail $rcx_rules] at sign-off's corners"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max > /dev/null

# CLOCK ARRIVALS
# Each sink's rising arrival is taken midway between its early and late
# paths, which takes the derates out again.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend found "$clock $corner" [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {key values} $found {
    dict set result $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $result
}

set corners {slow fast}
set clocks {core_clk ref_clk}
foreach clock $clocks {
  set port_loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$port_loads > $root_fanout} {
    lappend failures "$clock drives $port_loads pins from its port, so there is no clock tree"
  }
  set unclocked 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set times [arrivals [sta::find_pin "[$inst getName]/CLK"]]
    set missing 0
    foreach corner $corners {
      if {[dict exists $times "$clock $corner"]} {
        lappend register_arrivals($clock,$corner) [dict get $times "$clock $corner"]
      } else {
        set missing 1
      }
    }
    incr unclocked $missing
  }
  if {$unclocked} {
    lappend failures "$unclocked registers of $clock have no clock arrival at some corner"
  }
}

# REGISTER TREE
set report [open $out/clocks.rpt w]
puts $report "Parasitics $parasitics."
puts $report ""
puts $report [format "%-6s %-9s %9s %10s %10s %10s %9s" corner clock registers min_ns mean_ns max_ns skew_ns]
foreach corner $corners {
  foreach clock $clocks {
    if {![info exists register_arrivals($clock,$corner)]} {
      lappend failures "$clock has no register arrivals at the $corner corner"
      continue
    }
    set times $register_arrivals($clock,$corner)
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-6s %-9s %9d %10.3f %10.3f %10.3f %9.3f" $corner $clock [llength $times] \
      $low $mean($clock,$corner) $high [expr {$high - $low}]]
  }
}

# SRAM OFFSET
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $sram_pattern [$inst getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != $sram_count} {
  lappend failures "found [llength $srams] SRAMs matching $sram_pattern, not $sram_count"
}
puts $report ""
puts $report [format "%-6s %-36s %10s %10s %13s" corner sram arrival_ns offset_ns window_ns]
foreach corner $corners {
  if {![info exists mean(core_clk,$corner)]} {
    continue
  }
  lassign $offset_window($corner) least most
  foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    set times [arrivals [sta::find_pin "[$inst getName]/$sram_clock_pin"]]
    if {![dict exists $times "core_clk $corner"]} {
      lappend failures "$name/$sram_clock_pin has no core_clk arrival at the $corner corner"
      continue
    }
    set arrival [dict get $times "core_clk $corner"]
    set offset [expr {$mean(core_clk,$corner) - $arrival}]
    set verdict ""
    if {$offset < $least || $offset > $most} {
      set verdict " outside"
      lappend failures [format "%s leads the register mean by %.3f ns at the %s corner, outside %.2f to %.2f ns" \
        $name $offset $corner $least $most]
    }
    puts $report [format "%-6s %-36s %10.3f %10.3f %6.2f..%-5.2f%s" $corner $name $arrival $offset $least $most \
      $verdict]
  }
}
close $report

# VERDICT
set channel [open $out/clocks.rpt r]
puts [read $channel]
close $channel
foreach message $failures {
  puts "FAIL $message"
}
puts "check_clocks: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
