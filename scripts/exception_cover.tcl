# Endpoints under each timing exception of one mode, on a sign-off run's views.
# Usage: MODE=func|shift SIGNOFF_OUT=DIR openroad -no_init -threads 2 -exit scripts/exception_cover.tcl

# EXCEPTIONS AS READ
# Each exception is recorded with its file and line while the SDC is read, and
# then applied as usual. The call avoids {*}, because the timer reads the
# calling frames' commands as lists.
set exceptions {}
foreach command {set_max_delay set_false_path set_case_analysis} {
  rename $command real_$command
  proc $command {args} [format {
    set frame [info frame -1]
    set site ?
    if {[dict exists $frame file]} { set site [file tail [dict get $frame file]]:[dict get $frame line] }
    lappend ::exceptions [list %1$s $site $args]
    eval [linsert $args 0 real_%1$s]
  } $command]
}
source scripts/signoff_session.tcl

# ENDPOINTS
proc endpoints {side args} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    dict set found [get_full_name [$end pin]] [list [$end slack] [$end is_path_delay]]
  }
  return $found
}

proc kind {pin} {
  if {[string first / $pin] < 0} { return port }
  return [lindex [split $pin /] end]
}

proc kinds {pins} {
  set count {}
  foreach pin $pins {
    dict incr count [kind $pin]
  }
  return [join [lmap {kind number} [lsort -stride 2 -index 0 $count] { list $kind $number }] ", "]
}

set timed [endpoints max]
set late 0
dict for {pin value} $timed {
  if {[lindex $value 1]} { incr late }
}
puts "mode $mode, corner $corner: [dict size $timed] endpoints timed for setup, $late of them by a set_max_delay"

# PATH EXCEPTIONS
# Both kinds are counted on the setup side, because each set_false_path -hold
# here has the same ends as a set_max_delay that still times them.
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command eq "set_case_analysis"} continue
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  set covered [endpoints max {*}$filter]
  set worst 0
  dict for {pin value} $covered {
    if {[dict exists $timed $pin] && [lindex [dict get $timed $pin] 1]} { incr worst }
  }
  puts [format "%-16s %-24s %6d endpoints, %6d with their worst path under a max delay; %s" \
    $command $site [dict size $covered] $worst [kinds [dict keys $covered]]]
  puts "  e.g. [lrange [lsort [dict keys $covered]] 0 1]"
}

# CASE ANALYSIS
# A constant is lifted for one count and set again. Endpoints timed only
# without it are what it removes, and endpoints whose slack drops without it
# are paths it hides.
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command ne "set_case_analysis"} continue
  lassign $arguments value pins
  unset_case_analysis $pins
  set free [endpoints max]
  real_set_case_analysis $value $pins
  set removed {}
  set hidden {}
  dict for {pin value} $free {
    if {![dict exists $timed $pin]} {
      lappend removed $pin
    } elseif {[lindex $value 0] < [lindex [dict get $timed $pin] 0] - 1e-12} {
      lappend hidden $pin
    }
  }
  puts [format "%-16s %-24s %6d endpoints timed only without it (%s); %d with a lower slack without it (%s)" \
    $command $site [llength $removed] [kinds $removed] [llength $hidden] [kinds $hidden]]
  puts "  e.g. [lrange [lsort $removed] 0 1] [lrange [lsort $hidden] 0 1]"
}
