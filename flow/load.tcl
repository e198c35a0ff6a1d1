source flow/settings/kit.tcl
set_thread_count $threads

# CORNERS
# Sign-off times hold at the typical corner too, which flow_13b missed
# (-0.073 ns), so every stage repairs at all three.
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

read_db $stage_input
source $rc_script
if {![info exists wire_scale_off]} {
  source flow/wire_scale.tcl
}
set_dont_use $dont_use

# CONSTRAINTS
# While the constraints are read, an object query that matches nothing stops
# the run, so a renamed register cannot leave an exception hanging.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    puts "constraints: $file: $message"
    exit 1
  }
}
