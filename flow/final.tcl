set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_build $::env(FLOW_BUILD)
}
set stage_input $flow_build/diodes/ces.odb
if {[info exists ::env(FINAL_INPUT)]} {
  set stage_input $::env(FINAL_INPUT)
}
source flow/load.tcl
source flow/settings/final.tcl
set out $flow_build/final
file mkdir $out
set ::clock_tree_built 1

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $verilog_skip_cells $out/$top.v

# EXTRACTION
source flow/rc_corners.tcl
write_corner_spefs $out/$top
read_spef -corner slow $out/${top}_slow.spef
read_spef -corner fast $out/${top}_fast.spef
read_spef -corner typ $out/${top}.spef
read_constraints $flow_sdc

# REPORTS
foreach corner {slow fast typ} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $out/hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/setup_endpoints.rpt
source flow/report_loop.tcl
report_tns -digits 3 > $out/summary.rpt
report_wns -digits 3 >> $out/summary.rpt
report_worst_slack -max -digits 3 >> $out/summary.rpt
report_worst_slack -min -digits 3 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_clock_skew -digits 3 >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
