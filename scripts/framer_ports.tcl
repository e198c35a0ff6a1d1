# Worst setup and hold slack of the framer port paths at one corner of a sign-off run.
# Usage: SIGNOFF_OUT=DIR CORNER=slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C openroad -no_init -threads 1 -exit scripts/framer_ports.tcl

source scripts/signoff_session.tcl

set groups {
  {receive inputs}      {-from} {fr_rx_valid fr_rx_path* fr_rx_data*}
  {transmit requests}   {-from} {fr_tx_req fr_tx_path*}
  {transmit bytes}      {-to}   {fr_tx_valid fr_tx_data*}
  {recovered clocks}    {-to}   {fr_rclk_en*}
}

foreach {name side patterns} $groups {
  set ports [get_ports $patterns]
  set line [format "%-8s %-6s %-20s %3d ports" $corner $mode $name [llength $ports]]
  foreach delay {max min} {
    set ends [sta::find_timing_paths -path_delay $delay $side $ports -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set timed 0
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      incr timed
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "$name: no constrained $delay path" }
    set port [expr {$side eq "-to" ? [$worst pin] : [get_property $worst startpoint]}]
    append line [format "  %s %+.3f ns (%d ends, worst at %s)" [dict get {max setup min hold} $delay] \
      [expr {[$worst slack] * 1e9}] $timed [get_full_name $port]]
  }
  puts $line
}
