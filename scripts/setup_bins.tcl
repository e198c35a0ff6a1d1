# Failing setup endpoints of one mode and corner of a sign-off run, binned by
# source and destination, with the worst path of each bin taken apart.
# Usage: SIGNOFF_OUT=DIR [MODE=func] [CORNER=slow_1p08V_125C] openroad -no_init -threads 2 -exit scripts/setup_bins.tcl

source scripts/signoff_session.tcl

# BINS
# The first pattern pair that matches a path's start and end pins names its bin.
set bins {
  {SRAM read paths}                                    {*sram.macro/* *}
  {SRAM write paths}                                   {* *sram.macro/*}
  {SRAM write paths}                                   {*sram.write* *}
  {SRAM write paths}                                   {jbuf.wr_index* *}
  {port paths}                                         {port *}
  {port paths}                                         {* port}
  {NCO phase and fr_rclk_en}                           {nco.* *}
  {configuration registers into the path records}      {cfg.cfg_* playout.*}
  {configuration registers into the path records}      {cfg.cfg_* rx_reorder.*}
  {configuration registers into the path records}      {cfg.cfg_* jbuf.*}
  {configuration registers into the path records}      {cfg.cfg_* dn_*}
  {configuration registers into the path records}      {cfg.cfg_* _*}
  {statistics counters}                                {cfg.cnt_* *}
  {configuration read-back and responses}              {cfg.* *}
  {header and done check into the path records}        {dn_* *}
  {header and done check into the path records}        {hc_* *}
  {header and done check into the path records}        {chk_* *}
  {playout requests into the records and bank reads}   {playout.* *}
  {other}                                              {* *}
}

proc bin {start end} {
  foreach {name patterns} $::bins {
    lassign $patterns from to
    if {[string match $from $start] && [string match $to $end]} { return $name }
  }
}

proc pin_name {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_full_name $pin]
}

set failing [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0]
set count {}
set worst {}
foreach end $failing {
  set start [get_property $end startpoint]
  set name [bin [pin_name $start] [pin_name [$end pin]]]
  dict incr count $name
  if {![dict exists $worst $name] || [$end slack] < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list [$end slack] [get_full_name $start] [get_full_name [$end pin]]]
  }
}
puts "# mode $mode, corner $corner: [llength $failing] failing setup endpoints, worst [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# WORST PATH OF A BIN
# Taken from the timer's own report: the launch and capture clock insertion
# are the arrivals at the two clock pins less their edges, the stages are the
# cells between the two registers, and the largest load is the data-path
# driver with the most capacitance.
proc take_apart {from to} {
  set start [get_pins -quiet $from]
  set through [expr {[llength $start] ? [list -through $start] : [list -from [get_ports $from]]}]
  sta::redirect_string_begin
  report_checks -path_delay max {*}$through -to $to -format full_clock_expanded -fields {cap fanout} -digits 3
  set text [sta::redirect_string_end]
  set section launch
  set edges {}
  set clock_pins {}
  set stages -1
  set buffers 0
  set largest {0 - - 0}
  set previous {- 0}
  set launch_clock {- 0}
  foreach line [split $text \n] {
    if {[regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {$section eq "launch" && [string match *data\ arrival\ time* $line]} {
      lappend clock_pins $launch_clock
      set section capture
    } elseif {[regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> time pin cell]} {
      set loaded [regexp {^\s+(\d+)\s+([0-9.]+)\s} $line -> fanout cap]
      if {$section eq "launch"} {
        if {$pin eq $from} {
          set launch_clock $previous
          set stages 0
        } elseif {$loaded && $stages >= 0} {
          incr stages
          if {[string match sg13g2_buf_* $cell]} { incr buffers }
        }
        if {$loaded && $stages >= 0 && $cap > [lindex $largest 0]} {
          set largest [list $cap [file dirname $pin] $cell $fanout]
        }
        set previous [list $pin $time]
      } else {
        set capture_clock [list $pin $time]
      }
    }
  }
  lappend clock_pins $capture_clock
  set launch [expr {[lindex $clock_pins 0 1] - [lindex $edges 0]}]
  set capture [expr {[lindex $clock_pins 1 1] - [lindex $edges 1]}]
  list "$stages ($buffers buffers)" $largest $launch $capture
}

# TABLE
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
foreach heading {bin endpoints "worst slack (ns)" "worst path" stages "largest load" "launch / capture insertion (ns)" "skew (ns)"} {
  puts "   [expr {$heading eq "bin" ? "*" : " "}] - $heading"
}
set order [lsort -real -index 1 [lmap {name value} $worst { list $name [lindex $value 0] }]]
foreach entry $order {
  set name [lindex $entry 0]
  lassign [dict get $worst $name] slack from to
  lassign [take_apart $from $to] stages largest launch capture
  lassign $largest cap instance cell fanout
  puts "   * - $name"
  puts "     - [dict get $count $name]"
  puts "     - [format %.3f [expr {$slack * 1e9}]]"
  puts "     - ``$from`` to ``$to``"
  puts "     - $stages"
  puts "     - ``$instance`` ($cell, fanout $fanout, [format %.1f $cap] fF)"
  puts "     - [format {%.3f / %.3f} $launch $capture]"
  puts "     - [format %+.3f [expr {$capture - $launch}]]"
}
foreach {name patterns} $bins {
  if {[dict exists $count $name] || [info exists empty($name)]} continue
  set empty($name) 1
  puts "   * - $name"
  puts "     - 0"
  foreach column {1 2 3 4 5 6} { puts "     -" }
}
