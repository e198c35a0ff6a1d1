# WIRES THE DETAILED ROUTER CANNOT READ
# The router reads each path of a net's wire as a run of points and stops the
# whole run (DRT-1010) at the first segment whose ends differ in both x and y.
# This walks the wires the same way and returns the nets that hold such a
# segment, so that a stage can remove those wires and route the nets again.

# A wire as a list of {path} and {point x y} steps, as its decoder gives them.
proc wire_steps {decoder wire} {
  set steps {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      lappend steps path
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
    }
  }
  return $steps
}

# 1 where two points that follow each other in one path differ in both x and y.
proc has_diagonal {steps} {
  set previous {}
  foreach step $steps {
    if {$step eq "path"} {
      set previous {}
      continue
    }
    set point [lrange $step 1 2]
    if {[llength $previous] && [lindex $point 0] != [lindex $previous 0]
        && [lindex $point 1] != [lindex $previous 1]} {
      return 1
    }
    set previous $point
  }
  return 0
}

proc nonorthogonal_nets {block} {
  set decoder [odb::new_dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial] && [has_diagonal [wire_steps $decoder $wire]]} {
      lappend found $net
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}
