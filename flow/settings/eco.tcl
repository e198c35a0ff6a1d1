# ECO
# On sign-off's corners the flow's final report and sign-off agree (flow_14a:
# setup -1.274 ns in both), so the margins only cover the nets that the ECO
# adds or reroutes, which it times from placement. Routed, those nets read up
# to 0.17 ns worse than estimated (flow_14c, round 2), and no round follows
# the last one to take that up, so its setup margin is wider.
set eco_hold_margin 0.05
set eco_setup_margins {0.05 0.05 0.2}   ;# ns by round

# Empty: every round's estimate carries the flow's wire scale
# (flow/settings/wire_scale.tcl). A round's own entry would replace it.
set eco_estimate_capacitance_scales {{} {} {}}
set eco_setup_moves sizeup,swap,buffer
set eco_sram_input_slew 0.45    ;# ns at the slow corner, under the macro's 0.595
set eco_scan_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_scan_hold_rounds 6
set eco_clock_slew 0.18         ;# ns at the slow corner, about 120 ps at typical against the 150 ps limit
