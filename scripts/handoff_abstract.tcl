source flow/settings/kit.tcl
source flow/settings/final.tcl
set final $::env(HANDOFF_FINAL)
set out $::env(HANDOFF_OUT)
set_thread_count $threads
read_db $final/$top.odb
file mkdir $out/lef $out/netlist

# ABSTRACT
# Every layer that the block uses is obstructed over the whole outline, so
# the chip routes over the block on TopMetal2 only and lands on the supply
# pins from above.
write_abstract_lef -bloat_occupied_layers $out/lef/$top.lef

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd -remove_cells $verilog_skip_cells $out/netlist/${top}_power.v
