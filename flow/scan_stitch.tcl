# Chains are cut from a Hilbert order of the placed scan registers, so each
# chain covers one compact patch of the core. Chains 0 to 6 share the core_clk
# registers, chain 7 takes every ref_clk register.
set block [ord::get_db_block]

proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# REGISTERS BY CLOCK
set core [$block getCoreArea]
set order 10
set scale_x [expr {((1 << $order) - 1.0) / [$core dx]}]
set scale_y [expr {((1 << $order) - 1.0) / [$core dy]}]
foreach clock {core_clk ref_clk} {
  set ranked {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      puts "scan: [$inst getName] has no scan twin"
      exit 1
    }
    if {[info exists domain([$inst getName])]} {
      puts "scan: [$inst getName] is clocked by both clocks"
      exit 1
    }
    set domain([$inst getName]) $clock
    lassign [$inst getLocation] x y
    set x [expr {int(($x - [$core xMin]) * $scale_x)}]
    set y [expr {int(($y - [$core yMin]) * $scale_y)}]
    lappend ranked [list [hilbert_index $order $x $y] $inst]
  }
  set registers($clock) {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend registers($clock) [lindex $entry 1]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists domain([$inst getName])]} {
    puts "scan: [$inst getName] is not clocked"
    exit 1
  }
}

# CHAINS
set core_chains [expr {$scan_chains - 1}]
set count [llength $registers(core_clk)]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members($chain) [lrange $registers(core_clk) $first $last]
}
set members($scan_ref_chain) $registers(ref_clk)

# A chain must not end on the first stage of a synchronizer, which would put
# a metastable node on scan_out. Such an end swaps with the register before it.
foreach chain [array names members] {
  set list $members($chain)
  set end [expr {[llength $list] - 1}]
  set swap $end
  while {$swap > 0 && [string match $scan_no_end_pattern [[lindex $list $swap] getName]]} {
    incr swap -1
  }
  set members($chain) [lreplace [lreplace $list $swap $swap [lindex $list $end]] $end $end [lindex $list $swap]]
}

# STITCHING
set report [open build/flow/place/scan_chains.txt w]
puts $report [format "%-6s %-9s %8s  %-40s %s" chain clock length first last]
foreach chain [lsort -integer [array names members]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  foreach inst $members($chain) {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $net
    }
  }

  # The scan output was tied low until now.
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tied
  $scan_out connect $net

  set clock $domain([[lindex $members($chain) 0] getName])
  puts $report [format "%-6s %-9s %8d  %-40s %s" $chain $clock [llength $members($chain)] \
    [[lindex $members($chain) 0] getName] [[lindex $members($chain) end] getName]]
}
close $report
