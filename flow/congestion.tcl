set stage_input build/flow/place/ces.odb
source flow/load.tcl
source flow/settings/place.tcl
set out build/flow/place

# GLOBAL ROUTE ESTIMATE
# A trial global route on the placed design shows the channel mouths and the
# east column before the clock tree exists. Ten rounds of rip-up bound its run
# time, and nothing is written back.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion.rpt -verbose
