yosys -import

source flow/config.tcl

set module $::env(COUNT_TOP)
set out $::env(COUNT_OUT)
file mkdir $out
set liberty [lindex $slow_libs 0]

proc count {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}

# READ
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $module -D SYNTHESIS {*}$::env(COUNT_FILES)
hierarchy -check -top $module

# GENERIC GATES
synth -top $module -flatten -run :fine
synth -top $module -flatten -noabc -run fine:check
opt_clean -purge
set generic [count t:*]

# MAPPING AS THE FLOW DOES IT
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $liberty {*}$dont_use_args -constr $out/abc.constr -D $abc_delay_ps
setundef -zero
opt_clean -purge

set summary [open $out/cells.txt w]
puts $summary [format "%s %d %d %d" $module $generic [count t:*] [count t:sg13g2_dfr*]]
close $summary
