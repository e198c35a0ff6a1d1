# SYNTH
set abc_script flow/abc_delay.script
set abc_delay_ps 8500
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_min_flops 4      ;# smaller enable groups keep their feedback mux
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
