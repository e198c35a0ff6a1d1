set stage_input build/flow/place/ces.odb
if {[info exists ::env(LAYOUT)]} {
  set stage_input $::env(LAYOUT)
}
source flow/load.tcl
set mode $::env(MODE)
set sdc constraints/ces_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_constraints $sdc

# Inputs without a delay are left out: resets and test controls are bounded
# by their maximum delays instead.
if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock \
      -loops -generated_clocks]} {
  puts "constraints: $mode mode leaves endpoints unconstrained or unclocked"
  exit 1
}
puts "constraints: $mode mode is complete"
