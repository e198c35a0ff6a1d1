set stage_input build/flow/pdn/ces.odb

# Placement keeps the platform's estimate. With the wire scale its repair
# added 3,233 buffers (57.3% against the 57% window, flow_15b), and the tree
# and global-route stages repair on the scaled estimate anyway.
set wire_scale_off 1
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
set out build/flow/place
file mkdir $out
read_constraints $flow_sdc

# ROUTING MODEL
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ELECTRICAL LIMITS
# The kit allows 2.5 ns of slew and 0.3 pF, under which repair leaves small
# buffers driving long nets. The flow repairs to tighter limits than the SDC.
set_max_transition $repair_max_slew [current_design]

# PI ENGINE WHITESPACE
# The PI engine and the cones into its registers get one site of padding per
# cell, about 10% whitespace, so the integrator hold of the ECO finds room.
set pi_registers [get_cells $pi_pattern]
set pi_cone [get_fanin -to [get_pins -of_objects $pi_registers -filter "name == D"] -flat -only_cells]
set_placement_padding -instances [concat $pi_registers $pi_cone] -right $pi_padding_sites

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PORT REGISTERS
# Port registers move next to their pins after global placement, so the outside
# budgets see only the pin wire. Buffers that timing-driven placement put
# between pin and register go first. Detailed placement legalizes the moves.
proc port_path {net output} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != $output} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] in {D Q}} {
      lappend registers $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend buffers [$inst getName]
      lassign [port_path [[$inst findITerm [expr {$output ? "A" : "X"}]] getNet] $output] more deeper
      lappend registers {*}$more
      lappend buffers {*}$deeper
    }
  }
  return [list $registers $buffers]
}

set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[string match {fr_*} [$bterm getName]] || [string match {?_axis_*} [$bterm getName]]} {
    lappend port_buffers {*}[lindex [port_path [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]] 1]
  }
}
# remove_buffers with no names strips every buffer in the design.
if {[llength $port_buffers]} {
  remove_buffers {*}[lsort -unique $port_buffers]
}

set core [$block getCoreArea]
set inset [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {fr_*} [$bterm getName]] && ![string match {?_axis_*} [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach inst [lindex [port_path [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]] 0] {
    set y [expr {[$pin yCenter] - [[$inst getMaster] getHeight] / 2}]
    if {[$pin xMin] <= [$core xMin]} {
      $inst setLocation [expr {[$core xMin] + $inset}] $y
    } else {
      $inst setLocation [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}] $y
    }
    incr moved
  }
}
puts "place: [llength [lsort -unique $port_buffers]] port path buffers removed, $moved port registers moved to their pins"

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Every port gets its own buffer at the pin, then slew, capacitance and fanout
# are repaired on the placed wires.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "place: $message"
  exit 1
}

write_db $out/$top.odb
write_def $out/$top.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/hold_fast.rpt
report_tns -digits 3 > $out/summary.rpt
report_wns -digits 3 >> $out/summary.rpt
report_worst_slack -max -digits 3 >> $out/summary.rpt
report_worst_slack -min -digits 3 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.rpt
