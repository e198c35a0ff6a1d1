source flow/settings/kit.tcl
if {[info exists ::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_db build/flow/place/$top.odb
}
set failed 0

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  puts "supply: placement is not legal: $message"
  set failed 1
}

# SUPPLY PINS
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open} {
  puts "supply: $open supply pins are not connected"
  set failed 1
}

# GRID
file mkdir build/flow/checks
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file build/flow/checks/$net.rpt} message]} {
    puts "supply: $net: $message"
    set failed 1
  }
}
if {!$failed} {
  puts "supply: every cell is placed legally and reaches both grids"
}
exit $failed
