yosys -import

source flow/settings/kit.tcl
source flow/settings/synth.tcl

set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_build $::env(FLOW_BUILD)
}
set out $flow_build/synth
file mkdir $out
set liberty [lindex $slow_libs 0]

# READ
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $top -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# CLOCK GATES
# clockgate can only tie the test enable, so every gate it adds is hooked to
# scan_en afterwards. Without that, shift would stop at each idle enable.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
foreach gate [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"] {
  set name [lindex [split $gate /] end]
  connect -port $name SCE scan_en
}

# REGISTERS
# Registers take the name of the wire they drive, so sign-off can pair them
# with the RTL.
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $out/abc.constr -D $abc_delay_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
# ABC buffers are removed again at the floorplan, so counts are given without them.
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/check.txt check
tee -q -o $out/stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

proc count {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"]]
}
proc area {selection} {
  regexp {Chip area for module '\\?[^']+': ([0-9.]+)} [tee -q -s result.string stat {*}$::stat_libs {*}$selection] -> value
  return $value
}
set cells [count t:*]
set buffers [count t:sg13g2_buf_*]
set summary [open $out/cells.txt w]
puts $summary [format "%-28s %10d" cells $cells]
puts $summary [format "%-28s %10d" buffers $buffers]
puts $summary [format "%-28s %10d" cells_without_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-28s %10d" registers [count t:sg13g2_dfr*]]
puts $summary [format "%-28s %10d" clock_gates [count t:sg13g2_slgcp_1]]
puts $summary [format "%-28s %10.0f" area_um2 [area t:*]]
puts $summary [format "%-28s %10.0f" area_without_buffers_um2 [area {t:* t:sg13g2_buf_* %d}]]
close $summary
