# CTS
# The builder takes the largest buffer of its list at every level. With
# sg13g2_buf_16 the tile trees drew 31.5 of the free tree's 37.0 mW
# (vectorless, release 1.0's tree), and sg13g2_buf_4 leaves the clock-pin slew
# at 116 ps at slow for 99% of the registers (runs/clock_power_15a.rst).
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4}
set cts_cluster_size 8          ;# the kit's fanout limit
set cts_cluster_diameter 60
set cts_max_cap_derate {}       ;# the builder's default when empty
set cts_dummy_loads 0            ;# the branch balance below evens the branches
set cts_tree_buffer {}
set cts_leaf_buffer {}
set cts_buffer_distance 200
set sram_clock_pin A_CLK
set sram_clock_offset 0.9       ;# ns ahead of the register mean, slow corner
set sram_tap_buffer sg13g2_buf_8
set sram_tap_buffer_delay 0.15  ;# ns, slow corner estimate
set sram_trim_tolerance 0.12    ;# ns, trim window about the offset, inside the check's 0.25
set sram_trim_rounds 10
set sram_trim_steps {{} sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}}
set clock_gate_cell sg13g2_slgcp_1
set trunk_levels 5              ;# 32 tiles of about 412 x 412 um
set trunk_buffers {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8}   ;# by level, root first
set tap_buffer sg13g2_buf_8
set branch_balance_rounds 6
set branch_tolerance 0.08       ;# ns, slow corner
set branch_steps {{} sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}}
set sram_dout_buffer sg13g2_buf_4
set sram_dout_distance 26.0     ;# um from the DOUT pin, past the 24 um pin halo
set cts_split_buffer sg13g2_buf_8
set repair_setup_passes 10
set hold_margin 0.1
