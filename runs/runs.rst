Run table
=========

Every run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 250 ps setup uncertainty. Placement figures use ideal clocks, so their hold figures only
show where the SRAM clock offset and hold repair must act; figures after the clock tree use the
built tree. Overflow is from a trial global route of ten rounds after placement unless the
stage is global route.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL / flow)
     - stage reached
     - cells (no buffers)
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - core um2 (util.)
   * - synth_16
     - 6ed82ea / not committed
     - synthesis
     - 69,488
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - synth_12
     - e67861b / not committed
     - synthesis
     - 59,206
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place_16a
     - 6ed82ea / not committed
     - placement
     - 69,540
     - -1.322
     - -634
     - not reported
     - not run
     - n/a
     - 5,809,890 (52.9%)
   * - place_12a
     - ef8c7ae / 022745b
     - placement
     - 59,671
     - -0.279
     - -0.414
     - -0.532
     - 7,891
     - n/a
     - 5,350,176 (52.8%)

   * - place_12b
     - e34855d / working tree, not committed
     - global placement (repair did not finish)
     - 60,565
     - not measured
     - not measured
     - not measured
     - 493 (before repair)
     - n/a
     - not recorded

   * - place_12c
     - ef8c7ae / b6e96f7
     - placement (density 0.55, routability)
     - 59,671
     - -0.338
     - -11.2
     - -0.540
     - 2,119
     - n/a
     - 5,350,176 (56%)
   * - place_12d
     - ef8c7ae / b6e96f7 at density 0.45
     - placement
     - 59,671
     - -0.977
     - -133.7
     - -0.532
     - 685
     - n/a
     - 5,350,176 (57%)
   * - cts_12a
     - ef8c7ae / 1b551bf
     - clock tree, global route not converged
     - 59,671
     - -0.214
     - -3.48
     - +0.073
     - 49,804 after 50 rounds
     - n/a
     - 5,350,176 (62%)
   * - place_12e
     - a6f3a38 / 1eecbbb
     - placement
     - 62,670
     - +0.066
     - 0
     - -0.527
     - not run
     - n/a
     - not recorded

   * - flow_12f
     - a6f3a38 / 1723531
     - GDS (detailed route clean, 20 antenna nets)
     - 62,670
     - -8.541 (routed), -0.042 (clock tree)
     - -4,375 (routed)
     - -1.863 (routed, fast), +0.075 (clock tree)
     - 51 (global route, 50 rounds)
     - 0 router violations
     - 5,426,798 (52.9% after scan, 64% final)
   * - flow_13a
     - a6f3a38 / 439fad0
     - global route (not routed further)
     - 62,670
     - -1.078 (global route)
     - not recorded
     - not recorded (3,900 hold buffers added)
     - 0 (global route, 10 rounds)
     - n/a
     - not recorded
   * - flow_13b
     - a6f3a38 / 3892301
     - GDS, ECO and final stage; whole sign-off run
     - 62,670
     - -0.621 (routed, after the ECO), -1.195 (routed, before it), -0.832 (global route); sign-off -1.121
     - -19.703 (routed, after the ECO)
     - -0.125 (routed, after the ECO); sign-off -0.102 (fast)
     - 0 (global route, 10 rounds)
     - 0 router violations, 0 antenna nets
     - 5,426,798 (52.9% after scan, 64% final)
   * - flow_13c
     - a6f3a38 / 507d1fa
     - GDS, ECO and final stage (no sign-off run)
     - 62,670
     - -0.558 (routed, after the ECO), -0.722 (routed, before it), -0.312 (global route)
     - -43.502 (routed, after the ECO)
     - -0.327 (routed, after the ECO)
     - 0 (global route)
     - 0 router violations, 0 antenna nets after the ECO
     - 5,426,798 (64% final)
   * - flow_14a
     - a6f3a38 / cd27239
     - GDS, ECO (one round), final, whole sign-off run
     - 62,670
     - -1.274 (routed, sign-off corners, equal in sign-off), -1.014 (routed, before the ECO), -0.044 (global route), +0.028 (tree)
     - -15.234 (routed, after the ECO)
     - +0.048 (routed); sign-off: hold passes at every corner
     - 0 (global route)
     - 0 router violations; one antenna net (sign-off and check_antennas)
     - 5,426,798 (56.3% cells and macros, make check-utilization)
   * - flow_14b
     - a6f3a38 / 9d22eb9
     - GDS, ECO (two rounds), final; partial sign-off (slack, electrical, antenna, clocks)
     - 62,670
     - -1.227 (routed, sign-off corners)
     - -7.053
     - +0.053
     - 0 (global route, from flow_14a)
     - 0 router violations, 0 antenna nets (check_antennas)
     - 5,426,798
   * - flow_14c
     - a6f3a38 / a6255ec (ECO rounds 1 and 2 at c3212ea)
     - GDS, ECO (three rounds), final, sign-off (runs/signoff_14c.rst)
     - 62,670
     - +0.122 (routed, sign-off corners), -1.014 (routed, before the ECO)
     - 0.000
     - +0.050
     - 0 (global route, from flow_14a)
     - 0 router violations
     - 5,426,798
   * - eco_layout_14c
     - a6f3a38 with eco/anti_windup.patch / 2e6a31e (layout stage at 57f4238)
     - ECO layout on flow_14c, one repair round, antenna split, final, GDS, release sign-off run
     - 62,697
     - +0.095 (routed, sign-off corners), -0.038 (layout stage alone)
     - 0.000
     - +0.051
     - 0 (incremental global route)
     - 0 router violations, 0 antenna nets (sign-off)
     - 5,426,798
   * - gating_8
     - a6f3a38 / c3212ea with clock_gate_min_flops 8, not committed
     - global route (not routed further)
     - 62,712
     - -0.252 (global route), +0.088 (tree)
     - -4.561 (global route)
     - +0.065 (global route)
     - 0 (global route)
     - n/a
     - 5,426,798 (62% at global route)
   * - eco_layout_14b
     - a6f3a38 with the ECO patch / 57f4238
     - ECO layout on flow_14b's routed database, final, GDS; partial sign-off (equiv, frozen, structure, slack, electrical, antenna)
     - n/a (949 cells added, 570 swept)
     - -1.275 (routed, sign-off corners); integrator loop +0.005
     - -7.741
     - +0.052
     - 0 (incremental global route)
     - 0 router violations, 1 antenna net
     - 5,426,798
   * - size_12
     - a6f3a38 / be54c9e
     - synthesis (flat and by unit)
     - 62,670 (62,660 without the SRAMs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - size_16
     - a6f3a38 with 16 paths / be54c9e
     - synthesis (flat and by unit)
     - 75,024 (75,014 without the SRAMs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - flow_14c rebuilt
     - a6f3a38 / 010714f (release 1.0's flow)
     - detailed route; its route taken through the final stage for sign-off's power (84.185 mW)
     - 62,670 (62,660 without the SRAMs)
     - -1.014 (detailed route), -0.044 (global route)
     - -265.812, -0.139
     - +0.033, +0.053
     - 0 (global route)
     - 0 router violations, 1 antenna net left for the ECO
     - 5,426,798 (62% at global route)
   * - tree trials t1 to t5
     - a6f3a38 / 010714f with tree settings changed, not committed
     - clock tree on release 1.0's placement
     - 62,670
     - +0.026 to +0.100 (tree)
     - 0
     - +0.085 to +0.092
     - n/a
     - n/a
     - 5,426,798
   * - flow_15a
     - a6f3a38 / 010714f with t2's tree and the ECO trigger at 0.18 ns, not committed
     - final and GDS; sign-off's power alone (69.287 mW; 69.254 before the ECO)
     - 62,670
     - +0.048 (final), -1.133 (detailed route), -0.118 (global route)
     - 0, -307.003, -0.983
     - +0.052, +0.031, +0.015
     - 0 (global route)
     - 0 router violations; DRC not run
     - 5,426,798 (60% at global route)
   * - flow_15b
     - release 1.1's RTL and flow, 0bb3665 (wire scale in placement too)
     - placement (utilization 57.26%, over the window); tree stage running
     - 62,656 (62,646 without the SRAMs)
     - -0.540 (placement, scaled estimate)
     - -4.470
     - -0.506 (placement, ideal clocks)
     - n/a
     - n/a
     - 5,426,798
   * - flow_16a
     - release 1.1's RTL and flow, 2851b15, on the placement rebuilt at 88287b3
     - global route; detailed route stopped in its first iteration
     - 62,646 without the SRAMs
     - -0.432 (global route), -0.556 (tree)
     - -6.739, -0.572
     - +0.021, +0.091
     - 0 (global route)
     - n/a
     - 5,426,798
   * - flow_16b
     - release 1.1's RTL and flow with the loop margin, 61ce67c (ECO rounds 2 and 3, antenna and final stages at f340909), same placement
     - final and GDS; sign-off's power alone (58.638 mW); ``make checks`` pass
     - 62,646 without the SRAMs
     - +0.139 (final, three corners), +0.072 (before ECO round 3, loop margin included), -0.090 (detailed route), -0.486 (global route)
     - 0, 0, -0.199, -2.534
     - +0.041, +0.060, +0.055, +0.075
     - 0 (global route)
     - 0 router violations, no antenna violation after ECO round 2
     - 5,426,798
   * - flow_17a
     - the mended RTL, d6db228 (flow_16b's flow, detailed routing at 12 threads)
     - final and GDS; ``make checks`` and sign-off not yet run when recorded
     - 62,646 without the SRAMs
     - +0.158 (final, three corners), +0.093 (before ECO round 2), -0.039 (detailed route), -0.271 (global route)
     - 0, 0, -0.077, -8.526
     - +0.060, +0.039, +0.054, +0.091
     - 0 (global route)
     - 0 router violations, no gate input over the antenna rule after the ECO rounds
     - 5,426,798
   * - eco_layout_17a
     - the mended RTL with eco/anti_windup.patch, synthesized from eco/anti_windup_select.patch / 53c0d21
     - ECO layout on flow_17a, repair round, no chain, antenna split, final, GDS; ``make eco-check-scan`` passes
     - 185 cells added to the base (112 in the new cones)
     - +0.106 (final, three corners), +0.138 (before the repair round), integrator loop +0.924 at slow
     - 0, 0
     - +0.060, +0.060
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798
   * - flow_18a
     - the packetizer mend, 97f8511 (flow_17a's flow)
     - final and GDS; release run SIGNOFF PASS; ``make check-clocks`` fails (SRAM offset 0.248 ns at fast)
     - 62,355 without the SRAMs
     - +0.209 (final, three corners), -0.279 (detailed route), -0.248 (global route)
     - 0, -0.379, -4.243
     - +0.055, +0.078
     - 0 (global route)
     - 0 router violations, sign-off DRC 0 (590 rules)
     - 5,426,798
   * - flow_18b
     - the packetizer mend, 97f8511 (flow_18a's flow with the retap stage, f1d30ed)
     - flow_18a's database to the antenna stage, retap stage (banks 0 and 3 moved), final and GDS; ``make checks`` and ``make check-clocks`` on the final database pass; ``make flow`` from an empty folder at a833a0e gives the same databases byte for byte
     - 62,355 without the SRAMs
     - +0.137 (final, three corners)
     - 0
     - +0.055
     - 0 (flow_18a's global route)
     - 0 router violations, no antenna violation after the retap stage
     - 5,426,798
   * - eco_layout_18b
     - the packetizer mend with eco/anti_windup.patch, synthesized from eco/anti_windup_select.patch / 881c1d1
     - ECO layout on flow_18b, repair round, two chains cut, second repair round, antenna split, final, GDS; ``make check-clocks`` and ``make eco-check-scan`` pass
     - 229 cells added to the base (134 in the new cones)
     - +0.207 (final, three corners), +0.116 (before the repair round), integrator loop +1.011 at slow
     - 0, 0
     - +0.067, +0.067
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798
   * - flow_19a (trial)
     - the packetizer mend, 97f8511 (flow_18b's flow with the diode stage after the retap, 195b88d)
     - ``make flow`` from an empty folder: flow_18b's databases to the retap stage, 3,316 SRAM pin diodes on 2,893 nets rerouted, one antenna round, final and GDS; flow_18b's GDS fails ``make antenna-strict`` (five gates, up to 253.4)
     - 62,355 without the SRAMs, plus 3,316 diodes
     - +0.131 (final, three corners), integrator loop +1.694 at slow
     - 0
     - +0.058
     - 0 (flow_18a's global route)
     - 0 router violations, no antenna violation; 62 drivers over the fanout limit and 23 SRAM inputs over their slew limit
     - 5,426,798
   * - flow_20a
     - the packetizer mend, 97f8511 (SRAM pin diodes placed ahead of the global route, 1f833f8)
     - flow_18b's databases to the clock tree; global route with 3,318 SRAM pin diodes, detailed route, ECO rounds, antenna, retap, 156 more diodes, final and GDS; ``make antenna-strict`` passes (highest 201.59); ``make checks`` and ``make check-clocks`` on the final database pass; rebuilt from an empty folder at 44fcd15 with the same final database; release 1.3's base
     - 62,345 (sign-off), plus 3,474 diodes
     - +0.013 (final, three corners), -0.068 (global route), +0.0619 (sign-off), integrator loop +1.752 at slow
     - 0
     - +0.062
     - 0
     - 0 router violations, no antenna violation; sign-off DRC 0 (590 rules)
     - 5,426,798
   * - eco_layout_20a
     - the packetizer mend with eco/anti_windup.patch, synthesized from eco/anti_windup_select.patch / 1f833f8
     - ECO layout on flow_20a, repair round, two chains cut, second repair round, antenna split, 41 more SRAM pin diodes, final, GDS; ``make antenna-strict``, ``make check-clocks`` and ``make eco-check-scan`` pass; the release run fails on the parasitics of one SRAM output net, so it is not released
     - 229 cells added to the base (134 in the new cones)
     - +0.202 (final, three corners), integrator loop +1.028 at slow
     - 0
     - +0.052
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798
   * - eco_layout_16b (chains removed)
     - release 1.1's RTL with eco/anti_windup.patch / 3529cf6
     - ECO layout on flow_16b, repair round, chains removed, second repair round, final, GDS
     - 62,093 (the ECO synthesis, build/eco/flow/synth/cells.txt)
     - -0.367 (final, three corners), -0.731 (final, before the second repair round), -0.793 (layout stage, routed)
     - -8.966, -20.611, -17.497
     - +0.044, +0.044, +0.058
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798
   * - eco_layout_16b (chains cut to their last cell)
     - release 1.1's RTL with eco/anti_windup.patch / 3529cf6 with eco/unchain.tcl cutting chains to their last cell (committed with the record)
     - ECO layout on flow_16b, repair round, chains cut, second repair round, final, GDS
     - as above
     - -0.464 (final, three corners), -0.562 (before the second repair round), -0.793 (layout stage, routed)
     - -12.131, -15.221, -17.497
     - +0.044, +0.058, +0.058
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798
   * - eco_layout_16c
     - release 1.1's RTL with eco/anti_windup.patch, synthesized from eco/anti_windup_select.patch / 7023987
     - ECO layout on flow_16b, repair round, no chain, antenna split, final, GDS; ``make eco-check-scan`` passes
     - 62,400 (the ECO synthesis of the netlist form)
     - +0.114 (final, three corners), +0.093 (before the repair round), integrator loop +0.934 at slow
     - 0, 0
     - +0.042, +0.057
     - 0 (incremental global route)
     - 0 router violations
     - 5,426,798

Records: size_12_16.rst (synth_16, synth_12, size_12, size_16), place_12a.rst (place_16a, place_12a), place_12b.rst (fenced attempt),
place_12c.rst (place_12c, place_12d), cts_12a.rst, place_12e.rst, flow_12f.rst,
flow_13b.rst (flow_13a, flow_13b), flow_13c.rst, signoff_12f.rst, signoff_13b.rst, setup_bins_13b.rst (failing setup endpoints of the flow_13b sign-off by class),
flow_14a.rst (flow_14a, flow_14b), signoff_14a.rst, flow_14c.rst, signoff_14c.rst, clock_gating_size.rst (gating_8), eco_layout_14b.rst, eco_layout_14c.rst, signoff_eco_14c.rst,
power_budget_14c.rst (flow_14c rebuilt), clock_power_15a.rst (tree trials, flow_15a), wire_scale_14c.rst, register_activity.rst,
flow_15b.rst, flow_16.rst (flow_16a, flow_16b), signoff_16b.rst, eco_layout_16b.rst, eco_layout_16c.rst, eco_bench.rst, flow_17a.rst, eco_layout_17a.rst, signoff_17a.rst (release runs of both revisions), flow_18a.rst, signoff_18a.rst, flow_18b.rst (with the ECO layout of flow_18a and the rebuild of flow_18b from an empty folder), eco_layout_18b.rst, signoff_18b.rst (release runs of both revisions), flow_19a.rst, flow_20a.rst, eco_layout_20a.rst, signoff_20a.rst (release runs of both revisions).
