# ECO
# On sign-off's corners the flow's final report and sign-off agree (flow_14a:
# setup -1.274 ns in both), so the margin only covers the nets that the ECO
# adds or reroutes, which it times without their wires.
set eco_hold_margin 0.05
set eco_scan_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_scan_hold_rounds 6
set eco_clock_slew 0.13         ;# ns at the slow corner, under the 150 ps limit
