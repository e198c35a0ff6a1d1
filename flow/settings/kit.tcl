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
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${jbuf_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${template_macro}_typ_1p20V_25C.lib]

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# The platform bars these, and the clock gate is taken only where the RTL or
# clockgate asks for it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# DESIGN
set top ces
set flow_sdc constraints/ces.sdc
set threads 4
