# VIEWS OF A SIGN-OFF RUN
# The layout, parasitics and Liberty files that the sign-off timing read, one
# mode and corner per session. The 512x64 Liberty is sign-off's own corrected
# copy (a quoted capacitance limit), so it is taken from the run folder.
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/ces"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]

set macro_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
  $signoff_out/liberty$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macro_corner.lib]
set spef $signoff_out/parasitics/$corner.spef
set odb $signoff_out/layout/final.odb
foreach file [concat $libs [list $spef $odb constraints/ces_$mode.sdc]] {
  if {![file readable $file]} { error "cannot read $file" }
}

# READ
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

# CONSTRAINTS AS SIGN-OFF TIMES THEM
# The mode files take the mean clock arrival from the sign-off helper, which
# counts it on the built tree only with clock_tree_built set.
source /opt/signoff/sdc.tcl
set clock_tree_built 1
source constraints/ces_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrival asked for by the SDC fixes each net's reduced model, so the
# parasitics are read again, as sign-off does.
read_parasitics
set_cmd_units -time ns -capacitance fF
