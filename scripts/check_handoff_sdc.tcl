source flow/settings/kit.tcl
source scripts/port_delays.tcl
set final $::env(HANDOFF_FINAL)
set corner $::env(HANDOFF_CORNER)
set plain $::env(HANDOFF_SDC)
set expected $::env(HANDOFF_PORTS)
set found [file rootname $::env(HANDOFF_PORTS)]_plain.ports

source scripts/handoff_corner.tcl

# PLAIN CONSTRAINTS
# Read alone, with no sign-off helper in the session.
read_sdc $plain
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
set_cmd_units -time ns
write_port_delays $found

# COMPARISON
# Line by line, every early:late pair within 1 ps.
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set want [read_lines $expected]
set have [read_lines $found]
set failures 0
if {![llength $want]} {
  puts "FAIL $expected: no port lines"
  exit 1
}
if {[llength $want] != [llength $have]} {
  puts "FAIL $plain: [llength $have] port lines, the project's constraints give [llength $want]"
  incr failures
}
foreach line_want $want line_have $have {
  set same [expr {[llength $line_want] == [llength $line_have]}]
  foreach word_want $line_want word_have $line_have {
    if {![regexp {^(-?[0-9.]+|---):(-?[0-9.]+|---)$} $word_want -> want_min want_max]
        || ![regexp {^(-?[0-9.]+|---):(-?[0-9.]+|---)$} $word_have -> have_min have_max]} {
      set same [expr {$same && $word_want eq $word_have}]
      continue
    }
    foreach want_time [list $want_min $want_max] have_time [list $have_min $have_max] {
      if {$want_time eq "---" || $have_time eq "---"} {
        set same [expr {$same && $want_time eq $have_time}]
      } elseif {abs($want_time - $have_time) > 0.001} {
        set same 0
      }
    }
  }
  if {!$same} {
    puts "FAIL $plain: $line_have; the project's constraints give $line_want"
    incr failures
  }
}
set ports [llength [concat [all_inputs] [all_outputs]]]
if {$failures} {
  puts "check_handoff_sdc: $failures of [llength $want] port lines differ at $corner"
  exit 1
}
puts "check_handoff_sdc: $ports ports, [llength $want] lines agree with the project's constraints at $corner"
