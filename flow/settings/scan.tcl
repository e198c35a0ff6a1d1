# SCAN
set scan_chains 8
set scan_ref_chain 7            ;# the only chain on ref_clk
set scan_no_end_pattern *first_stage*
