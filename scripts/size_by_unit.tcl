yosys -import

source flow/config.tcl

set out $::env(SIZE_OUT)
file mkdir $out

# READ
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $top --keep-hierarchy -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $top

# SYNTHESIS, KEEPING THE UNITS
# The steps of flow/synth.tcl without -flatten. Logic is not optimized across
# unit boundaries here, so the sum runs somewhat above the flow's flat count.
synth -top $top -run :fine
synth -top $top -noabc -run fine:check
opt_clean -purge
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty [lindex $slow_libs 0] {*}$dont_use_args -constr $out/abc.constr -D $abc_delay_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/stat_by_unit.txt stat -top $top {*}$stat_libs
