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
