source flow/settings/kit.tcl
set final $::env(HANDOFF_FINAL)
set out $::env(HANDOFF_OUT)
set reports $::env(HANDOFF_REPORTS)
set corner $::env(HANDOFF_CORNER)
set_thread_count $threads

source scripts/handoff_corner.tcl

# CONSTRAINTS
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock ports' included, so the view is written from the func mode
# with its ports driven ideally.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/ces_func.sdc
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell

file mkdir $out
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# CLOCK ARRIVALS
# Each register's rising clock arrival, midway between its early and late
# paths, which takes the derates out again.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock prop\)} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

report_worst_slack -max > /dev/null
file mkdir $reports
set report [open $reports/clock_arrival_$corner.rpt w]
puts $report [format "%-16s %-9s %9s %8s %8s %8s" corner clock registers min_ns mean_ns max_ns]
foreach clock {core_clk ref_clk} {
  set times {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [arrival [sta::find_pin "[$inst getName]/CLK"]]
    if {$time eq ""} {
      puts "handoff_timing: [$inst getName] has no $clock arrival"
      exit 1
    }
    lappend times $time
  }
  puts $report [format "%-16s %-9s %9d %8.3f %8.3f %8.3f" $corner $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
close $report
puts [exec cat $reports/clock_arrival_$corner.rpt]
