# WIRE SCALE
# Placement and global-route estimates lack the detours and coupling of the
# routed wires, so the repairs before routing see nets lighter than sign-off
# does. Their capacitance is scaled by corner to the extraction of an earlier
# routed run, as flow/settings/wire_scale.tcl records it. Resistance stays.
source flow/settings/wire_scale.tcl
set rc_channel [open $rc_script]
set rc_text [read $rc_channel]
close $rc_channel
foreach kind {signal clock} {
  if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    error "no $kind wire RC in $rc_script"
  }
  foreach {corner scale} [set wire_scale_placement_$kind] {
    set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
set rc_layers [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
if {![llength $rc_layers]} {
  error "no layer RC in $rc_script"
}
foreach {-> layer resistance capacitance} $rc_layers {
  foreach {corner scale} $wire_scale_global_route_signal {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
