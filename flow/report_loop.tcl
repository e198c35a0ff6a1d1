# INTEGRATOR LOOP REPORT
# The loop's worst path at the slow corner, against the clocks' own
# uncertainty: a stage that repairs with the loop margin takes it off for this
# report and puts it back after.
if {![info exists loop_ends]} {
  source flow/loop.tcl
}
set loop_margin_in_use [expr {[info exists loop_margin] ? $loop_margin : 0}]
if {$loop_margin_in_use != 0} {
  set_loop_margin 0
}
report_checks -path_delay max -corner slow -to $loop_ends -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $out/integrator_loop.rpt
if {$loop_margin_in_use != 0} {
  set_loop_margin $loop_margin_in_use
}
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */GATE] -group_path_count 5 \
  -endpoint_path_count 1 -format end -digits 3 > $out/gate_enables.rpt
