# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set jbuf_macro RM_IHPSG13_1P_512x64_c2_bm_bist    ;# jitter and payload buffers
set template_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$jbuf_macro.lef $sram_dir/lef/$template_macro.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${jbuf_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${template_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${jbuf_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${template_macro}_fast_1p32V_m55C.lib]

set rc_script $platform_dir/setRC.tcl

# The platform bars these, and the clock gate is taken only where the RTL or
# clockgate asks for it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set flow_sdc constraints/ces.sdc

# SYNTH
set top ces
set abc_script flow/abc_delay.script
set abc_delay_ps 8500
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_min_flops 4      ;# smaller enable groups keep their feedback mux
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
# The outline follows from the area after the scan swap at the target
# utilization and a 2:1 aspect, until it is fixed at RTL freeze.
set site CoreSite
set target_utilization 53.0
set max_utilization 68.0        ;# after scan, repair and the clock tree
set core_aspect 2.0
set core_outline {3292.80 1648.08} ;# width and height in um, fixed at RTL freeze
set core_margin_x 9.6           ;# 20 Metal2 pitches, room for pin access
set core_margin_y 11.34         ;# three rows, also 27 Metal3 pitches
set track_pitch_x 0.48
set track_pitch_y 0.42

set west_zone 400.0             ;# framer-side registers, NCOs, playout bytes
set east_column 100.0           ;# north-south routes between the channels
set macro_halo 12.0             ;# sides without pins
set macro_pin_halo 24.0         ;# pin edge, for the 300-odd Metal2 escapes
set mouth_depth 60.0            ;# soft blockage depth beside a channel mouth
set port_register_reach 100.0   ;# port registers from their pin edge

set jbuf_pattern *jbuf*
set payload_pattern *pktz*

set pin_layer_west Metal3
set pin_layer_east Metal3
set pin_layer_south Metal4
set south_pin_span {40.0 380.0}  ;# west zone part of the south edge

# SCAN
set scan_chains 8
set scan_ref_chain 7            ;# the only chain on ref_clk
set scan_no_end_pattern *first_stage*

# PDN
set pdn_topmetal1_width 4.0
set pdn_topmetal1_pitch 75.6
set pdn_macro_metal5_width 2.2
set pdn_macro_metal5_pitch 20.16

# PLACE
set pi_pattern pi.*
set pi_padding_sites 1
set place_density 0.55
set repair_max_slew 0.8        ;# ns, for repair only
set min_route_layer Metal2
set max_route_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set threads 4

# CTS
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8          ;# the kit's fanout limit
set cts_cluster_diameter 60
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
set cts_split_buffer sg13g2_buf_8
set repair_setup_passes 10
set hold_margin 0.1

# GLOBAL ROUTE
# The placement's adjustments overstate what the detailed router needs: with
# them the rip-up did not converge (place_12c, flow_12f), and with 0.4 / 0.3 /
# 0.1 / 0.1 it ended with 51 overflows and long detours, which the detailed
# router then cleared in four iterations. The channels are short of horizontal
# tracks (Metal3 and Metal5) while Metal4 is 10 to 14% used; with these the
# route converges in ten rounds (flow_13a).
set grt_layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.0}
set grt_iterations 50
set grt_critical_nets 20
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set antenna_rounds 3
set grt_antenna_iterations 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTE
set route_threads 8
set route_end_iteration 40

# ECO
# Hold on extracted wires is repaired with a smaller margin than before the
# tree's wires were known.
set eco_hold_margin 0.05
set eco_clock_slew 0.13         ;# ns at the slow corner, under the 150 ps limit

# FINAL
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set verilog_skip_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
