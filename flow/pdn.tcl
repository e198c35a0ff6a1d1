source flow/settings/kit.tcl
source flow/settings/pdn.tcl
set_thread_count $threads
read_db build/flow/floorplan/$top.odb
file mkdir build/flow/pdn

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails go straight up to the TopMetal1 straps, which are the block's supply
# pins. Metal5 is kept for the SRAM grids, because a Metal5 strap in the core
# runs parallel to the rails and cuts the via stacks of the rails beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_topmetal1_width -pitch $pdn_topmetal1_pitch \
  -offset 13.6 -spacing [expr {$pdn_topmetal1_pitch / 2 - $pdn_topmetal1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 (VDD! in the periphery band,
# VDDARRAY! over the array, VSS! full height). Metal5 straps at this pitch cross
# every one of them at least once in each band.
define_pdn_grid -name sram -macro -cells [list $jbuf_macro $template_macro] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_metal5_width -pitch $pdn_macro_metal5_pitch \
  -offset 4.0 -spacing [expr {$pdn_macro_metal5_pitch / 2 - $pdn_macro_metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file build/flow/pdn/$net.rpt} message]} {
    puts "pdn: $net: $message"
    set failed 1
  }
}
write_db build/flow/pdn/$top.odb
exit $failed
