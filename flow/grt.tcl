set stage_input build/flow/cts/ces.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/grt.tcl
source flow/settings/diodes.tcl
source flow/sram_diode_place.tcl
set out build/flow/grt
file mkdir $out
file delete $out/congestion.rpt $out/congestion_repair.rpt
set ::clock_tree_built 1
read_constraints $flow_sdc
# The integrator loop is repaired to the margin of flow/settings/loop.tcl.
source flow/loop.tcl
apply_loop_margin
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition $repair_max_slew [current_design]

# SRAM PIN DIODES
# check_antennas reads an SRAM pin from its LEF alone, without the wire inside
# the SRAM, so every SRAM input and every gate that an SRAM drives gets a
# diode beside it before the nets are routed (flow/sram_diode_place.tcl). The global route, the
# repair below and the detailed route then see them.
set diode_targets [sram_diode_targets $block]
if {[llength $diode_targets]} {
  place_sram_diodes $block $diode_targets $out
  global_connect
  detailed_placement
}

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow. A
# congested result is kept under another name for the congestion map.
proc check_overflow {report name} {
  global out top
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
      }
    }
    close $channel
  }
  puts "grt: $name overflow $overflow"
  # GRT_ALLOW_OVERFLOW=1 carries a congested route on, for a trial only.
  if {$overflow > 0 && ![info exists ::env(GRT_ALLOW_OVERFLOW)]} {
    write_db $out/${top}_congested.odb
    exit 1
  }
}

global_route -congestion_iterations $grt_iterations -congestion_report_file $out/congestion.rpt \
  -critical_nets_percentage $grt_critical_nets -allow_congestion -verbose
check_overflow $out/congestion.rpt "global route"
write_db $out/${top}_routed.odb
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out/before_repair.rpt
report_worst_slack -min -digits 3 >> $out/before_repair.rpt
report_tns -digits 3 >> $out/before_repair.rpt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The wires of the global route are longer than placement estimated, most of
# all on the reset tree and on nets that cross a channel. Repair runs on the
# routed parasitics; the resizer reroutes each changed net incrementally,
# which is quick only once the route has no overflow, and the legalised
# cells are rerouted before the route is checked again.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes $repair_setup_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_overflow $out/congestion_repair.rpt "repair"
estimate_parasitics -global_routing

# ANTENNAS
# A first repair on the global route; the detailed route's rounds take what
# the real wires add.
repair_antennas $antenna_diode -iterations $grt_antenna_iterations -ratio_margin $antenna_margin
check_overflow $out/congestion_repair.rpt "antenna repair"
estimate_parasitics -global_routing

# FILL
# Fill goes in before detailed routing, so its cells are routed around. The
# kit's decap cells are left out.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "grt: $message"
  exit 1
}

write_db $out/$top.odb
write_guides $out/$top.guide

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold_fast.rpt
report_tns -digits 3 > $out/summary.rpt
report_wns -digits 3 >> $out/summary.rpt
report_worst_slack -max -digits 3 >> $out/summary.rpt
report_worst_slack -min -digits 3 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
source flow/report_loop.tcl
