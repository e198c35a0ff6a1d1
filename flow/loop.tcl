# INTEGRATOR LOOP
# The P3 sum that closes the loop (pi.freq_integ after synthesis), the P2 read
# register, the bypass selects, the state array entries and their gates.
set loop_registers [get_cells {pi.freq_integ* pi.p2_entry* pi.p2_bypass* pi.g_integ*.integ_entry*}]
set loop_ends [concat [get_pins -of_objects $loop_registers -filter "name == D"] \
  [get_pins {pi.g_integ*.integ_gate.gate_cell/GATE}]]
set loop_clock_pins [concat [get_pins -of_objects $loop_registers -filter "name == CLK"] \
  [get_pins {pi.g_integ*.integ_gate.gate_cell/CLK}]]

# The clocks' setup uncertainty, as the flow's constraints set it.
set loop_channel [open constraints/ces.sdc]
set loop_sdc [read $loop_channel]
close $loop_channel
if {![regexp {set_clock_uncertainty -setup (\S+) \[all_clocks\]} $loop_sdc -> loop_uncertainty]} {
  puts "loop: no setup uncertainty in constraints/ces.sdc"
  exit 1
}

# MARGIN
# set_loop_margin raises the setup uncertainty at the loop's capture pins by
# the margin, so that every path into the loop is repaired to that much slack;
# a margin of 0 puts the clocks' own uncertainty back.
proc set_loop_margin {margin} {
  global loop_clock_pins loop_uncertainty loop_margin
  set_clock_uncertainty -setup [expr {$loop_uncertainty + $margin}] $loop_clock_pins
  set loop_margin $margin
  puts [format "loop: setup margin %.3f ns on %d capture pins" $margin [llength $loop_clock_pins]]
}

# The flow's setting, or LOOP_SETUP_MARGIN where a run gives one.
proc apply_loop_margin {} {
  global loop_setup_margin
  source flow/settings/loop.tcl
  if {[info exists ::env(LOOP_SETUP_MARGIN)]} {
    set loop_setup_margin $::env(LOOP_SETUP_MARGIN)
  }
  set_loop_margin $loop_setup_margin
}
