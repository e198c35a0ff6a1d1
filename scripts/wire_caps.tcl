# Wire capacitance of every routed net with two or more pins, at the slow and
# fast corners, as one reading of one database. Environment: DB, MODE
# (placement, global_route or extracted), SPEF_PREFIX for extracted (the
# PREFIX_slow.spef and PREFIX_fast.spef of flow/extract.tcl), OUT (a TSV).
# The platform's RC is read unscaled, since the scale is what is measured.
source flow/settings/kit.tcl
set_thread_count $threads

define_corners slow fast typ
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach lib $typ_libs {
  read_liberty -corner typ $lib
}
read_db $::env(DB)
source $rc_script
set block [ord::get_db_block]

# READING
switch -- $::env(MODE) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source flow/settings/place.tcl
    source flow/settings/grt.tcl
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
    foreach {layer adjustment} $grt_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $grt_iterations -critical_nets_percentage $grt_critical_nets \
      -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
    read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef
    read_spef -corner typ $::env(SPEF_PREFIX).spef
  }
  default {
    error "MODE must be placement, global_route or extracted"
  }
}

# NETS
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set typ [sta::find_scene typ]
set channel [open $::env(OUT) w]
puts $channel "net\tkind\tpins\tslow_ff\tfast_ff\ttyp_ff"
set nets 0
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set pins [llength [$net getITerms]]
  incr pins [llength [$net getBTerms]]
  if {$pins < 2 || [$net getWire] eq "NULL" && $::env(MODE) eq "extracted"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    continue
  }
  puts $channel [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" [$net getName] $kind $pins \
    [expr {[$sta_net wire_capacitance $slow max] * 1e15}] [expr {[$sta_net wire_capacitance $fast max] * 1e15}] \
    [expr {[$sta_net wire_capacitance $typ max] * 1e15}]]
  incr nets
}
close $channel
puts "wire_caps: $nets nets read ($::env(MODE))"
