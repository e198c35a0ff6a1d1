# Daloa-CES

Daloa-CES is the circuit-emulation engine of a TDM-over-packet gateway, with differential clock
recovery, in IHP SG13G2 at 117.6 MHz (8.5 ns). It carries E1/T1 paths between the framer on its west
edge and the switch core on its east edge. Received pseudowire packets are reordered into per-path
jitter buffers in eight 512x64 SRAMs and played out to the framer as bytes. Each packet start feeds
a shared PI engine whose frequency words drive one NCO per path, and the NCOs give the framer its
recovered-clock enables. In the other direction framer bytes are packed into a 512x64 payload SRAM,
given a header from a 256x32 template SRAM, stamped and sent to the switch core. The block is built
with 12 paths (`PATHS`, accepted 12 to 24) and synthesizes to 62,345 standard cells with 16,800
registers (sign-off's size check on flow_20a), against a planned 62,000.

<img src="runs/flow_20a/block.png" width="480" alt="routed block by unit, run flow_20a">

The block is built by `make flow` from synthesis to GDS and hardened flat as one level. Its ECO
revision, the LOPS hold of the PI integrator, is a scripted layout change of the routed base
(`make eco-layout`). Every run is listed in runs/runs.rst with its record.

## Releases

Each figure names the run that made it. Setup is the worst slack at the slow corner, hold the
worst at any corner, and the integrator loop is the flow's final report at the slow corner.

| release | revision | layout | sign-off | setup / hold | integrator loop | power | cell area | open |
|---|---|---|---|---|---|---|---|---|
| 1.3 | base | flow_20a (SRAM pin diodes ahead of the global route) | `SIGNOFF PASS ces: 31 passed` with `--release` (runs/signoff_20a.rst) | +0.0619 / +0.0626 ns | +1.752 ns | 55.84 mW | 1,885,100 um2 | none |
| 1.3 | ECO (LOPS hold) | eco_layout_20a on flow_20a, not released | `SIGNOFF FAIL ces_eco: 32 passed; failed: parasitics` with `--release` (runs/signoff_20a.rst) | +0.2020 / +0.0521 ns | +1.028 ns | 55.91 mW | 1,892,100 um2 | one SRAM output net without full parasitics (`signoff/pending`); the ECO revision's release stays 1.2 |
| 1.2 | base | flow_18b (flow_18a with the retap stage) | `SIGNOFF PASS ces: 31 passed` with `--release` (runs/signoff_18b.rst) | +0.1370 / +0.0547 ns | +1.694 ns | 55.83 mW | 1,865,800 um2 | five SRAM input gates over the antenna limit (`make antenna-strict`, runs/flow_19a.rst), mended in release 1.3 |
| 1.2 | ECO (LOPS hold) | eco_layout_18b on flow_18b | `SIGNOFF PASS ces_eco: 33 passed` with `--release` at 11e6032 (runs/signoff_18b.rst) | +0.2069 / +0.0666 ns | +1.011 ns | 55.89 mW | 1,872,400 um2 | the same five gates expected, not checked (`signoff/pending`) |
| 1.1 | base | flow_17a | `SIGNOFF PASS ces: 31 passed` with `--release` (runs/signoff_17a.rst) | +0.1579 / +0.0605 ns | +1.658 ns | 55.93 mW | 1,848,164 um2 | the packetizer defect of release 1.2 |
| 1.1 | ECO (LOPS hold) | eco_layout_17a on flow_17a | `SIGNOFF PASS ces_eco: 33 passed` with `--release` (runs/signoff_17a.rst) | +0.1059 / +0.0605 ns | +0.924 ns | 55.98 mW | 1,853,958 um2 | the packetizer defect of release 1.2 |
| 1.0 | base | flow_14c | `SIGNOFF PASS ces: 31 passed` with `--release` (runs/signoff_14c.rst) | +0.1223 / +0.0499 ns | +1.009 ns | 84.21 mW | 1,981,546 um2 | the four function defects of release 1.1 and the packetizer defect |
| 1.0 | ECO (LOPS hold) | eco_layout_14c on flow_14c | `SIGNOFF PASS ces_eco: 33 passed` with `--release` (runs/signoff_eco_14c.rst) | +0.0954 / +0.0514 ns | +0.182 ns | 84.33 mW | 1,989,495 um2 | the four function defects of release 1.1 and the packetizer defect |

Release 1.3 holds the base design alone. flow_20a passes its release run and `make
antenna-strict`, and the project's other checks pass on its final database (`make checks`,
`make check-clocks`). Release 1.3 changes the layout only (see Release 1.3). The ECO revision's
release 1.3 layout, eco_layout_20a, passes `make antenna-strict`, `make check-clocks` and
`make eco-check-scan`, but its release run failed on the parasitics of one SRAM output net, so
it is not released. The ECO revision's last signed-off layout is therefore release 1.2's
eco_layout_18b (`make eco-layout` on flow_18b, signed off at 11e6032), whose GDS was never run
through `make antenna-strict` and is expected to hold flow_18b's five SRAM input gates over the
antenna limit. Both misses stand in `signoff/pending`. Release 1.2's base GDS breaks the kit's
antenna rule at those five gates, which sign-off does not see (runs/flow_19a.rst), and should
not be used. The ECO revision also waits on the holdover conformance approval
(doc/integration.rst). `make handoff` builds each revision's hand-off folder. The committed
views and `handoff/manifest.csv` give flow_20a's files for the base and eco_layout_18b's for the
ECO revision, each with the report of its release run. The ECO revision's hand-off is that of
release 1.2's checkout (11e6032), since `make eco-layout` at this checkout gives eco_layout_20a.

A release run of over 10,000 cells leaves out the kit's extra DRC rules. A DRC run with them
(`signoff run signoff/NAME.toml --only drc`) passed on flow_18a's GDS in 5,292 s
(runs/signoff_18a.rst), on flow_18b's GDS in 4,519 s and on eco_layout_18b's GDS in 4,200 s
(runs/signoff_18b.rst), each with 0 violations of 862 rules. It has not been run on flow_20a's
GDS: a run on its rebuild was stopped, since it could not end within the session
(runs/signoff_20a.rst).

No `make signoff` from an empty build folder was run. flow_20a is `make gds` at 1f833f8 from
the global-route stage on, in the build folder of flow_19a, and eco_layout_20a ran on it in
the same folder. `make flow` at 44fcd15 from an empty build folder then rebuilt flow_20a in
5 h 30 min, with the final database and netlist byte for byte the same (runs/flow_20a.rst),
and release 1.3's base release run was made on that rebuild (runs/signoff_20a.rst).
eco_layout_18b, the ECO revision's signed-off layout, was not rebuilt from an empty folder.

## Release 1.3

Release 1.3 keeps release 1.2's RTL, constraints, outline, pins and ECO scripts, and lays out
both revisions again. Only the base is released. Release 1.2's GDS broke the kit's antenna rule at five SRAM input gates
in jitter-buffer banks 1, 3 and 7, up to a ratio of 253.4 on Metal4 against 200, once the wire
inside the SRAM is counted. check_antennas reads an SRAM pin from its LEF alone, so neither the
flow nor sign-off saw them (runs/flow_19a.rst).

The flow now places an `sg13g2_antennanp` beside every SRAM input and every gate that an SRAM
output drives, in the global-route stage ahead of its first global route
(`flow/sram_diode_place.tcl`). The global route's repair, the detailed route and the three ECO
rounds then see the diodes and repair the slew they add. A pass after the retap
(`flow/sram_diodes.tcl`) adds a diode where a later stage moved a pin onto a new net, and the
ECO layout runs the same pass. flow_20a holds 3,474 of these diodes and eco_layout_20a 41
more. A first trial that added them after the retap alone (flow_19a) broke 23 SRAM input slews.

| figure | release 1.2 (flow_18b, eco_layout_18b) | release 1.3 base (flow_20a), ECO trial (eco_layout_20a) |
|---|---|---|
| `make antenna-strict`, highest ratio and items over 220 | 253.4, 40 (five gates) on the base; ECO not checked | 201.59, 0 on the base; 201.59, 0 on the ECO trial |
| release run | both `SIGNOFF PASS` | base `SIGNOFF PASS ces: 31 passed`; ECO `SIGNOFF FAIL ces_eco: 32 passed; failed: parasitics` |
| setup at slow, sign-off | +0.1370 ns; ECO +0.2069 ns | +0.0619 ns (`jbuf.wr_index[2]` to bank 7's `entry_data[58]`); ECO +0.2020 ns |
| hold at fast, sign-off | +0.0547 ns; ECO +0.0666 ns | +0.0626 ns; ECO +0.0521 ns |
| power at typical on the bench workload | 55.83 mW; ECO 55.89 mW | 55.84 mW; ECO 55.91 mW |
| cell area | 1,865,800 um2; ECO 1,872,400 um2 | 1,885,100 um2; ECO 1,892,100 um2 |
| SRAM clock offsets on the final database, fast | 0.288 to 0.436 ns | 0.317 to 0.436 ns; ECO 0.316 to 0.438 ns |

The setup slack at slow is 75 ps lower. Its worst path is a jitter-buffer write into bank 7's
entry registers, and the path was not compared with flow_18b's in detail. Every endpoint still
meets the 8.5 ns clock with its 250 ps uncertainty.

The ECO trial eco_layout_20a failed its release run on one net. At each corner sign-off's
extraction left `sram_dout_508_net51177`, which joins bank 7's `A_DOUT[2]` to its buffer and
carries three SRAM pin diodes, with no or partial parasitics, while the same run's routing check
and LVS found no open. The cause was not found, so the ECO revision is not
re-released and its hand-off stays eco_layout_18b's (runs/signoff_20a.rst).

## Release 1.2

Release 1.2 mends one function defect of release 1.1 in the packetizer. Both revisions were laid
out again from the mended RTL, the base by `make flow` (flow_18a, then flow_18b) and the ECO
revision by `make eco-layout` on flow_18b (eco_layout_18b). The settings and ECO scripts are
those of release 1.1. The flow gains one stage, `retap`, between the antenna and final stages.
It measures each SRAM clock tap on the routed database and moves a tap that routing left late
one level towards the root (`flow/sram_retap.tcl`). On flow_18a's routed database it moved
jitter-buffer banks 0 and 3, whose fast-corner offsets were 0.248 and 0.251 ns against the
0.26 ns bound of `make check-clocks`, to 0.296 and 0.288 ns. No earlier ECO or metal-change
script was set aside.

| defect | effect in release 1.1 | mend | case |
|---|---|---|---|
| a payload that starts while the older half's payload is still in the ready queue | it was dropped at its first byte and counted in `CNT_OVERRUN`, although the egress could free the half before the payload's first word ended, as it does when a path's bytes come tens of cycles apart behind a held egress | the path holds its first byte's timestamp in a start register, and every payload is judged at the end of its first word against the halves as they are then; the half takes the timestamp with the first word (`ces_pktz`) | `egress`, held-egress part |

The `egress` case has a third part, kept inside that run because the bench may have twelve runs
and the ECO revision uses all of them (doc/verification.rst). On release 1.1's RTL the run
fails with 1,089 of 1,283 data packets matched. The other cases, `workload` among them,
regenerate unchanged, so release 1.2's power is read on release 1.1's workload.

flow_18b's setup at slow reads +0.137 ns against flow_17a's +0.158 ns. Moving bank 0's tap
took a long wire off `clock_tile_1_gates`, so the registers it clocks are clocked earlier, and
the endpoint `dn_dist[0]` lost 0.075 ns. Hold is 6 ps lower, still above the 50 ps uncertainty.
Power is 0.10 mW lower and cell area 0.95% higher (runs/flow_18b.rst, runs/signoff_18b.rst). The
placed integrator loop reads +1.555 ns against the 1.5 ns target (flow_18a's placement, which
flow_18b keeps).

## Release 1.1

Release 1.1 mends four function defects of release 1.0 and takes out the power and area that
closure left in release 1.0, without giving back timing margin.

### Function mends

Each defect was found at the ports with legal input, and each mend has a bench case that fails
on release 1.0's RTL and passes now.

| defect | effect in release 1.0 | mend | case |
|---|---|---|---|
| header check at `N` = 32 in the cycle after the request that ends the head slot | the packet for the farthest slot is counted in `CNT_DUP` and its slot is played as a gap | a distance of 32 reads as not valid (`ces_playout`) | `receive` |
| one path taking a framer byte in every cycle at the framer rate bound | 13 of 40 payloads discarded at `T` = 34, `P` = 17 | a payload is judged at the end of its first word, a half is freed by the read of its last payload word, and a data packet is prepared in the cycle it is picked (`ces_pktz`, `ces_tx_build`) | `egress` |
| order of responses and data packets | a response could pass queued data packets, and a data packet complete after a response could leave first | the order is taken at the completion edges of the interface specification (`ces_pktz`, `ces_cfg`, `ces_tx_build`), and the bench checks the order across its two streams | `egress` |
| frame whose last beat follows its SEQ beat | a parse drop that the header check also judged (counters, `STATUS` L and R) | the header check is withdrawn when its frame ends before it (`ces_rx_parse`) | `receive` |

The `workload` case, whose activity gives sign-off's power, was regenerated by the generator
as it stands. Its 10,001-cycle traffic window equals release 1.0's line for line, but its
configuration start is 3,192 cycles longer (18,756 cycles against 15,564), because the waits of
the generator's case functions follow the mended egress rules. Sign-off averages power over the whole run, so
the power figures of the two releases are not read on exactly the same workload. The effect
of the longer start was not measured.

### Power and area

| change | reason | figure on release 1.1 |
|---|---|---|
| clock tree builder given `sg13g2_buf_4` as its tree buffer under `sg13g2_buf_8` roots, with `sg13g2_buf_8` taps and last trunk levels and no dummy loads; ECO leaf-slew trigger 0.18 ns at slow | the free tree drew 38.0 of 84.19 mW in release 1.0 (runs/power_budget_14c.rst) | clock group 22.68 of 55.93 mW (release 1.0: 42.11 of 84.21 mW); the builder still placed 4,662 `sg13g2_buf_8` against 608 `sg13g2_buf_4` (doc/spec.rst, Clock tree); register insertion 2.994 ns at slow with 0.729 ns of skew, clock-pin slew 107.7 ps at typical (flow_17a sign-off, `make check-clocks`) |
| RTL clock gates on held registers (jbuf capture, playout `valid_q`, cfg address decode, rx_reorder `e_remain`), cycle-exact at the ports | 1,254 of 3,845 free registers hold their value in 98 to 100% of workload cycles (runs/register_activity.rst) | sequential group 21.50 mW (flow_17a sign-off) |
| tree and global-route estimates scaled to extraction, committed as a generated file; the final stage fails when the ratio drifts more than 10% | routed wire was 1.32 times the placement estimate at slow (runs/wire_scale_14c.rst) | detailed route before the ECO -0.039 / -0.077 ns WNS / TNS, ECO rounds of 548, 55 and 35 nets (release 1.0: 1,545); drift 0.985 (signal) and 1.022 (clock) (runs/flow_17a.rst) |
| integrator loop repaired to +1.0 ns in the base: 1.0 ns more setup uncertainty at the loop's capture pins in the tree, global-route and ECO stages (`flow/settings/loop.tcl`) | the ECO takes about 0.7 ns of the base's loop margin | +1.095 ns after the tree, +0.965 ns at global route, +1.658 ns in the final stage; the ECO revision keeps +0.924 ns (runs/flow_17a.rst, runs/eco_layout_17a.rst) |
| hold repaired and reported at slow, typical and fast in every stage | sign-off reads hold at all three corners | hold +0.060 ns in the final stage over the three corners (flow_17a) |
| ECO netlist form: the LOPS hold selects the integrator's old value behind the adder (`eco/anti_windup_select.patch`, equal to the patched RTL); rebuffer chains of three or more cells cut after the repair round (`eco/unchain.tcl`) | the first form rebuilt the whole integrator adder (564 cells) and missed setup by 0.367 ns (runs/eco_layout_16b.rst) | 112 new cone cells, 263 base cells moved (0.281%), no chain (runs/eco_layout_17a.rst) |
| hand-off SDC as plain SDC per mode and corner; per-layer metal density of the final GDS | the chip reads the constraints without the sign-off command, and the block carries no metal fill | `make handoff-views` writes and checks the plain SDC port by port at every corner; density in the target table |

Release 1.1's power goal is at most 75.8 mW on both revisions (10% below release 1.0), its
cell area not above release 1.0's, and the integrator loop at least +1.0 ns in the routed
base. All three are met in the table above.

### Known weaknesses

- No test shows whether the packetizer's write queue (PATHS/2 + 4 words) can fill at or above
  the framer rate bound. Counting word ends (at least 6 bytes apart per path at `P` >= 14)
  against writes (at least one every two edges), it should not.
- The Murphi model's window for template commands is 32 cycles, not the interface
  specification's 28. The model then calls more cases unspecified, not fewer.
- A data packet can wait behind a response whose place is fixed until that response is in the
  egress's next-packet register, up to about 20 cycles without commands. This stays inside the
  interface specification's latency rule.
- The tree builder places `sg13g2_buf_8` at most inner and leaf positions although its only
  tree buffer is `sg13g2_buf_4`, and the comment in `flow/settings/cts.tcl` still says the tile
  trees are `sg13g2_buf_4`. The comment was left as it is, since the settings file is an input
  of the tree stage and release 1.1's layout was built from it.
- `s_axis_tlast & s_axis_tvalid & s_axis_tready` feeds a register in `ces_cfg` through one gate,
  straight from the ports. It meets timing in flow_17a and eco_layout_17a.

## Targets

The table gives release 1.3's base figures and the ECO revision's signed-off figures, which
are still release 1.2's. The base figures come from the release run on the rebuild of flow_20a
(runs/signoff_20a.rst), the project's checks on its final database and its layout record
(runs/flow_20a.rst). flow_20a keeps flow_18b's databases up to the clock tree and flow_18b keeps
flow_18a's placement, so a figure of those stages names flow_18a. The ECO revision's figures
come from the release run on eco_layout_18b (runs/signoff_18b.rst) and its layout record
(runs/eco_layout_18b.rst).

The RTL was frozen at a6f3a38. Since then an RTL change needs a reason from a report, a review
or a failing test: release 1.1's clock gates have the power table as theirs, and the function
mends their failing cases. The outline is fixed. The table gives each target with its figure
and the run that made it (run records in `runs/`).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at slow corner | 8.5 ns, 250 ps uncertainty, 5% derates | sign-off +0.0619 ns, every endpoint met (typical +1.557 ns, fast +1.963 ns); ECO revision +0.2069 ns (typical +1.566 ns, fast +1.968 ns) | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| integrator loop margin for the ECO | 1.5 ns placed slack | +1.555 ns placed (flow_18a, the placement stage's estimate); +1.144 ns after the tree (flow_18a), +1.752 ns routed at slow (flow_20a); the ECO revision keeps +1.011 ns (eco_layout_18b) | flow_18a, flow_20a, eco_layout_18b | met |
| hold at slow and fast corners | 50 ps uncertainty | sign-off +0.0626 ns at fast, +0.134 ns at typical, +0.202 ns at slow, every corner met; ECO revision +0.0666 ns at fast, +0.116 ns at typical, +0.199 ns at slow | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| SRAM clock offset | about 0.9 ns early at slow, DIN hold covered at fast | routed, at sign-off's corners: 0.876 to 1.013 ns slow, 0.317 to 0.436 ns fast; `make check-clocks` passes (register mean 3.242 ns, skew 0.594 ns at slow); ECO revision 0.835 to 1.036 ns slow, 0.288 to 0.436 ns fast, `make check-clocks` passes (3.029 ns, 0.638 ns) | `make checks` on flow_20a, `make check-clocks` on eco_layout_18b | met |
| clock skew at port registers | within 0.5 ns of the register mean at every corner | `core_clk` port registers within 0.201 ns of the mean at slow, 0.150 ns at typical and 0.131 ns at fast (0 of 141 over); clock-pin slew 106.8 ps at typical, at most 150 ps; ECO revision 0.245, 0.173 and 0.147 ns, clock-pin slew 106.9 ps at typical | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | every electrical item passes in both modes at every corner; worst slew 0.449 ns at a jitter-buffer SRAM data pin at slow (at most 0.595 ns), in the ECO revision 0.449 ns at an SRAM data pin | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| antennas in the GDS, SRAM pins included | the kit's antenna rule (limit 200) with the metal inside the SRAMs, by `make antenna-strict` | flow_20a's GDS: 0 items over 220, highest ratio 201.59, 40 items between 200 and 220 that stand (eight gates, none at an SRAM); the ECO revision's signed-off GDS (eco_layout_18b) not checked, expected to hold flow_18b's five SRAM input gates over 220 (up to 253.4); the ECO trial eco_layout_20a passes (201.59) but is not signed off | `make antenna-strict` on flow_20a's GDS (runs/flow_20a.rst), on flow_18b's (runs/flow_19a.rst) and on eco_layout_20a's (runs/signoff_20a.rst) | met on the base; missed on the ECO revision, in `signoff/pending` |
| routing | no overflow, clean detailed route, antennas | global route 0 overflow; detailed route, the flow's ECO rounds, the retap stage and the diode pass end with 0 violations; sign-off routing (0 opens, shorts and rule violations) and antenna pass; DRC 0 with the kit's 590 rules in the release run; the extra rules (862 in all) not run on flow_20a's GDS; ECO revision as in release 1.2 (DRC 0 with 862 rules on eco_layout_18b's GDS) | flow_20a, release run on flow_20a (runs/signoff_20a.rst), eco_layout_18b (runs/signoff_18b.rst) | met, extra DRC rules not run on flow_20a |
| reference clock and Gray crossing | 19.44 MHz asynchronous, bounded by one core period | crossings pass on the final netlist in both revisions | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| modes | func and scan shift at 25 MHz | both modes timed at every corner in sign-off (shift: setup +3.046 ns at slow, hold +0.0626 ns at fast; ECO revision +3.051 ns and hold +0.0666 ns); sdc, constrained and exceptions pass | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| scan | eight chains, none mixing clocks | 7 x 2,390-2,391 on `core_clk`, 65 on `ref_clk`; `make check-scan` shifts through each with no mismatch; the ECO revision's chain 1 holds 2,392 with the new flop, `make eco-check-scan` passes | `make checks` on flow_20a (chains stitched in flow_18a's placement), eco_layout_18b | met |
| outline | about 2:1, 53% starting utilization | core 3,292.80 x 1,648.08 um, unchanged since flow_13b; 56.65% in the placement database (window 52 to 57%) | `make checks` on flow_20a (flow_18a's placement) | frozen |
| edges and layers | framer west, switch east, clocks, resets and scan south; signals Metal1-5, grid Metal5 and TopMetal1 | `scripts/check_floorplan.py` and `make check-pin-order` pass, 41 framer pins north to south; the ECO revision changes no port, pin, pin order or outline (frozen check) | flow_20a (flow_18a's placement), release run on eco_layout_18b (runs/signoff_18b.rst) | met |
| metal density | not a sign-off check; the block carries no metal fill, so the chip's fill pass must bring each layer within the kit's density rules (Metal1 to Metal5 35 to 60% globally, 25 to 75% in 800 um windows; TopMetal1 and TopMetal2 25 to 70%) | over the die: Metal1 28.11%, Metal2 18.45%, Metal3 26.90%, Metal4 15.41%, Metal5 14.66%, TopMetal1 10.37%, TopMetal2 none; every layer under the kit's minimum, to be filled by the chip (eco_layout_18b within 0.3 points of flow_18b, doc/integration.rst) | `make metal-density` on the GDS of flow_20a and of eco_layout_18b | reported, no fill in the block |
| static IR drop | 3% per rail | 0.053% (0.633 mV) on VDD and 0.045% (0.538 mV) on VSS, fed at the assumed TopMetal2 landing points; the ECO revision 0.633 and 0.536 mV at the same points | release runs on flow_20a (runs/signoff_20a.rst) and, at 11e6032, on eco_layout_18b (runs/signoff_18b.rst) | met |
| throughput | one word, byte and event per cycle | ingress, egress, framer rx, framer tx and event all 100% in both revisions | release runs on flow_20a and eco_layout_18b, bench check | met |
| size | 62,000 cells planned, at most 93,000 | 62,345 standard cells at 12 paths (16,800 registers); ECO revision 62,326 (16,801 registers) | release runs on flow_20a and eco_layout_18b, size check | met; the size at 16 paths was not measured on release 1.2 or 1.3, runs/size_12_16.rst gives it for the frozen RTL before the mends |
| power | at most 75.8 mW at typical on the bench workload (release 1.1 goal) | 55.84 mW (clock group 22.57 mW); ECO revision 55.89 mW (clock group 22.58 mW); release 1.1 55.93 and 55.98 mW on the same workload, release 1.0 84.21 and 84.33 mW on its own (see Function mends) | release runs on flow_20a (runs/signoff_20a.rst) and eco_layout_18b (runs/signoff_18b.rst) | met |
| function | bench, coverage, mutants | bench passes (eleven runs and the throughput items), 98.99% lines, 97.75% branches, mutants 28 of 30 and 20 of 20 with the survivors answered in doc/verification.rst; `make test` runs the bench at 16 and 24 paths, and all eleven runs pass at each in a run of `.ci/run` at a833a0e (RTL and cases as at 97f8511) | release run on flow_20a (runs/signoff_20a.rst), `.ci/run` at a833a0e | met |
| ECO revision (LOPS hold), function | bench, coverage, mutants; about 60 gates and one flop | twelve runs pass, the receive, egress and lops cases among them; 98.99% lines, 97.75% branches; mutants 28 of 30 and 19 of 20, survivors answered in doc/verification.rst; 5 of 5 planted faults in the hold caught; +60 generic gates and one flop | release run on eco_layout_18b (runs/signoff_18b.rst); gate count from runs/eco_function.rst on the frozen RTL, not counted again | met |
| ECO revision (LOPS hold), layout | scripted ECO on the signed-off base, at most 2% of cells moved, new flop on a spare leaf and in a scan chain | on flow_18b (release 1.2): 134 new cone cells, 327 base cells moved (0.350%), 1,364 nets routed again, 69 more in the repair round and 2 in a second round after two rebuffer chains were cut; +0.2069 / +0.0666 ns; integrator loop +1.011 ns; scan chain 1 at 2,392 registers; on flow_20a (eco_layout_20a): 315 base cells moved (0.325%), +0.2020 / +0.0521 ns, release run failed on one net's parasitics | eco_layout_18b (runs/eco_layout_18b.rst, runs/signoff_18b.rst), eco_layout_20a (runs/eco_layout_20a.rst, runs/signoff_20a.rst) | met on release 1.2's base; the release 1.3 layout is not signed off, in `signoff/pending` |

Every miss stands in `signoff/pending` with its figure. The block is hardened flat as one level,
so the timing of `signoff run` is already flat and no separate flat run is needed.

## Tools

The project needs yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' utilities under `$FLOW_HOME` (for the GDS
merge), and the `signoff` command, which is the project's sign-off. Rumur is needed for
`make model` only, and the Makefile installs it.

Sign-off's antenna check runs check_antennas, which sees an SRAM pin only as its LEF states
it, and the kit's antenna deck counts a diode or driver that only a higher metal joins.
`make antenna-strict` stands in for both on the GDS: it runs a run-time copy of the kit's deck
in which a layer's ratio counts as zero only where that layer already joins a diode or driver,
and fails on any ratio over 220 (every item between 200 and 220 is listed).
`make antenna-strict-fault` shows it failing a long wire without a diode and one whose diode
joins only through Metal3. A run on the whole block takes about half an hour. KLayout can
exit 0 without writing its report, so the check also fails on an error in KLayout's log; that
guard has not been seen to fail on a bad input.

## Use

| command | what it does |
|---|---|
| `make test` | model unit tests, case regeneration check, the bench at 12, 16 and 24 paths, the four-state reset check and its planted fault, the self-test of the flow's routed-wire check, `make eco-test` and `make antenna-strict-fault` |
| `make ci` | the test command of CI (`.ci/run`): `make test`, `signoff run --only lock,design,bench,coverage,mutants` (`--only lock,design,bench` for the ECO revision), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make flow` | synthesis to GDS: `synth floorplan pdn place cts grt route eco antenna retap diodes final gds`, each stage saving a database under `build/flow`; `grt` puts a diode beside every SRAM input and every gate that an SRAM drives before its first global route (`flow/sram_diode_place.tcl`), and `diodes` adds one where the stages between moved such a pin onto a new net (`flow/sram_diodes.tcl`); the ECO stage's three rounds each repair on a SPEF extracted in a session of its own, and a stopped run resumes at the round that did not finish; `antenna` gives a gate input that diodes did not mend a buffer of its own (`flow/antenna_split.tcl`); `retap` moves an SRAM clock tap whose routed offset falls under the window one level towards the root (`flow/sram_retap.tcl`) |
| `make antenna-strict` | the strict antenna check of a GDS (`ANTENNA_GDS`, default the base's), report in `build/checks/antenna_strict/antenna.txt` |
| `make checks` | the project's own checks: scan shift through every chain, utilization, SRAM clock offsets and skew, framer pin order (`make checks-fault` plants a fault for each) |
| `make signoff` | `make test`, the whole flow and the ECO revision's layout on its routed database, the own checks on the final views and the ECO revision's scan shift, the strict antenna check of both GDS files, the hand-off views of both revisions, then `signoff run` on `signoff/ces.toml` and `signoff/ces_eco.toml` |
| `make handoff` | each revision's hand-off in `build/handoff/REVISION`: database, GDS, netlists, SPEF, plain SDC by mode and corner, LEF, Liberty at three corners, framer pin table and sign-off report; `make handoff-refresh HANDOFF_RUN=NAME` also commits the text views under `handoff/` and writes `handoff/manifest.csv` (doc/integration.rst, Hand-off views) |
| `make handoff-sdc HANDOFF_FINAL=FOLDER` | the plain SDC alone, written from a final folder's database and SPEF and checked port by port against the mode files, in `build/handoff/sdc` (`make handoff-sdc-fault` plants two faults) |
| `make metal-density DENSITY_GDS=FILE` | global and windowed density of Metal1 to TopMetal2 against the kit's density rules, in `build/checks/metal_density.txt` (`make metal-density-fault` gives it three bad inputs) |
| `make model` | both Murphi protocol models, clean and with each seeded bug |
| `make eco-rtl` | the ECO revision's RTL: `eco/anti_windup.patch` applied to a copy of `rtl/` in `build/eco/rtl` |
| `make eco-test` | the ECO revision's cases regenerated and compared (`eco-cases-check`), then its twelve bench runs (`eco-run`) |
| `make eco-count` | cells of `ces_pi` and `ces_cfg` synthesized alone, before and after the patch |
| `make eco-layout` | the ECO revision's layout on this checkout's routed database, built first if needed (`ECO_BASE=...` names another one): synthesis of the patched RTL in its netlist form (`eco/anti_windup_select.patch` on the patched copy), `eco/layout.py` (cones copied up to base nets of the same function, old cones swept, new nets repaired, changed nets routed again), antennas, a repair round, rebuffer chains cut (`eco/unchain.tcl`), a second repair round where a chain was cut, antenna split, SRAM pin diodes where a pin has none, final views and GDS under `build/eco/flow` |
| `make eco-check-scan` | the scan shift through the ECO revision's chains |

`build/` holds all generated output and is not committed. The flow's settings are split by stage
under `flow/settings`, and each stage script reads the kit file, its own file and those of the
earlier stages whose settings it uses. A stage rebuilds when the content of its inputs changes, not
their dates. Its stamp (`build/flow/STAGE/inputs.sha256`) holds the hashes of its scripts, the
settings files it reads, the SDC, the RTL for synthesis, the previous stage's output and the tool
command line, and is rewritten only when one of them differs. A new checkout therefore rebuilds
nothing, a clock-tree setting reruns the flow from `cts` on, and a stage that writes the same
database again leaves the later stages alone. Recipes in `flow/flow.mk` are not hashed, so after a
recipe change the stage is rerun by deleting its stamp. `make stamp-check` shows this with stand-in
tools in a copy under `build/stamp_check`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, the four-state reset check and the scan shift bench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` for 12, 16 and 24 paths and for the ECO revision (`eco/p12`), one hand-made case, and the planted faults of the ECO revision (`faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and final-view scripts |
| `scripts/` | the project's own checks and the power-source generator |
| `eco/` | the late change as a patch on the frozen RTL, its cell-count script and its layout stage |
| `handoff/` | the hand-off's text views of each revision (constraints, LEF, Liberty, framer pin table), which sign-off compares with the rebuilt ones, and the manifest of every hand-off file |
| `signoff/` | sign-off configuration (`ces.toml`, and `ces_eco.toml` for the ECO revision), locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, protocol models and integration notes |
| `runs/` | run table and run records |
