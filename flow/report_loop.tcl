# INTEGRATOR LOOP
# The P3 sum that closes the loop (pi.freq_integ after synthesis), the P2 read
# register, the bypass selects, the state array entries and their gates.
set loop_registers [get_cells {pi.freq_integ* pi.p2_entry* pi.p2_bypass* pi.g_integ*.integ_entry*}]
set loop_ends [concat [get_pins -of_objects $loop_registers -filter "name == D"] \
  [get_pins {pi.g_integ*.integ_gate.gate_cell/GATE}]]
report_checks -path_delay max -corner slow -to $loop_ends -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $out/integrator_loop.rpt
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */GATE] -group_path_count 5 \
  -endpoint_path_count 1 -format end -digits 3 > $out/gate_enables.rpt
