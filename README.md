# Daloa-CES

Daloa-CES is the circuit-emulation engine of a TDM-over-packet gateway, with differential clock
recovery, in IHP SG13G2 at 117.6 MHz (8.5 ns). It carries E1/T1 paths between the framer on its west
edge and the switch core on its east edge. Received pseudowire packets are reordered into per-path
jitter buffers in eight 512x64 SRAMs and played out to the framer as bytes. Each packet start feeds
a shared PI engine whose frequency words drive one NCO per path, and the NCOs give the framer its
recovered-clock enables. In the other direction framer bytes are packed into a 512x64 payload SRAM,
given a header from a 256x32 template SRAM, stamped and sent to the switch core. The block is built
with 12 paths (`PATHS`, accepted 12 to 24) and synthesizes to 62,656 standard cells (flow_17a), against a planned 62,000.

<img src="runs/flow_14c/block.png" width="480" alt="routed block by unit, run flow_14c">

The block has been taken to GDS six times (runs/runs.rst). flow_14a (runs/flow_14a.rst) is
the first with a clock tree built to the plan in the specification: an H-tree trunk to 32
tiles, clock gates cloned per tile and branches balanced with at most two cells. Its routed
register insertion at the slow corner is 2.88 ns on average with 0.50 ns of skew, against
4.37 ns and 1.18 ns in flow_13b. flow_14c (runs/flow_14c.rst) keeps that tree and routing and
replaces the ECO stage. The ECO now times the nets that it changes from placement, with the
estimate's wire capacitance matched to the extraction in its last round, and it repairs in
three rounds, each timed routed by the next. A driver is placed beside each SRAM input whose
slew is too high. The flow's final report on flow_14c reads setup +0.122 ns and hold
+0.050 ns at sign-off's corners, with no electrical violation.

The base design is **signed off**: `signoff run signoff/ces.toml --release` on flow_14c ends
in `SIGNOFF PASS ces: 31 passed` (runs/signoff_14c.rst), with DRC, LVS, IR, power and every
timing check met and nothing pending. `make checks` passes on the same database.

## Release 1.0

Release 1.0 is tagged `release-1.0` and holds both revisions. Each figure names the run that
made it.

| revision | run | release verdict | setup / hold | integrator loop | power | open |
|---|---|---|---|---|---|---|
| base | flow_14c | `SIGNOFF PASS ces: 31 passed` (runs/signoff_14c.rst), also without `--release` | +0.1223 / +0.0499 ns | +1.009 ns | 84.21 mW | nothing |
| ECO (LOPS hold) | eco_layout_14c on flow_14c | `SIGNOFF PASS ces_eco: 33 passed` (runs/signoff_eco_14c.rst), equiv against the patched RTL, `[frozen]` against the base | +0.0954 / +0.0514 ns | +0.182 ns | 84.33 mW | nothing |

Both revisions are closed. The ECO revision first failed its release run on one antenna net
that the ECO had rerouted, and a buffer at that gate input mended it. The ECO revision waits on
the holdover conformance approval (doc/integration.rst). `make handoff` builds both revisions' hand-off folders. `handoff/manifest.csv` still lists
release 1.0's files from these two runs, and release 1.0's hand-off is at its tag.

## Function mends after release 1.0

Four function defects were found at the ports with legal input after release 1.0 was signed
off. Release 1.0 and the 1.1 layouts below (flow_16b, eco_layout_16c) carry all four. `main`
mends them in the RTL, and each mend has a bench case that fails on the earlier RTL and
passes now.

| defect | effect before the mend | mend | case |
|---|---|---|---|
| header check at `N` = 32 in the cycle after the request that ends the head slot | the packet for the farthest slot is counted in `CNT_DUP` and its slot is played as a gap | a distance of 32 reads as not valid (`ces_playout`) | `receive` |
| one path taking a framer byte in every cycle at the framer rate bound | 13 of 40 payloads discarded at `T` = 34, `P` = 17 | a payload is judged at the end of its first word, a half is freed by the read of its last payload word, and a data packet is prepared in the cycle it is picked (`ces_pktz`, `ces_tx_build`) | `egress` |
| order of responses and data packets | a response could pass queued data packets, and a data packet complete after a response could leave first | the order is taken at the completion edges of the interface specification (`ces_pktz`, `ces_cfg`, `ces_tx_build`), and the bench checks the order across its two streams | `egress` |
| frame whose last beat follows its SEQ beat | a parse drop that the header check also judged (counters, `STATUS` L and R) | the header check is withdrawn when its frame ends before it (`ces_rx_parse`) | `receive` |

On the mended RTL, `signoff run signoff/ces.toml --only lock,design,bench,coverage,mutants`
passes all five checks: eleven bench runs, 98.99% of lines, 97.75% of branches, mutants 28 of
30 and 20 of 20, with the two survivors answered in doc/verification.rst. The same run of
`signoff/ces_eco.toml`, whose twelve runs hold the new cases too, passes with 98.99% and
97.75%, mutants 28 of 30 and 19 of 20, and its five planted faults are caught
(runs/eco_bench.rst).

Both revisions need a new layout and a whole sign-off run. The base layout flow_17a
(runs/flow_17a.rst, d6db228) reaches GDS with setup +0.158 ns and hold +0.060 ns over the
three corners in the flow's final stage and the integrator loop at +1.658 ns, and `make
checks` passes on it. The ECO revision on it, eco_layout_17a (runs/eco_layout_17a.rst), reads
setup +0.106 ns and hold +0.060 ns with the loop at +0.924 ns, 263 base cells moved and `make
eco-check-scan` passing. The hand-off views of both are committed. The whole base run on
flow_17a ended in `SIGNOFF FAIL ces: 30 passed; failed: record` (DRC, LVS, rtl, equiv, every
timing check and power 55.929 mW among the passes), failing only because runs/signoff.csv
still held flow_16b's figures. Its record run has since written flow_17a's figures there
(runs/flow_17a.rst). The whole ECO run had not ended when this
was written, so nothing after release 1.0 is signed off. Release 1.0 remains the last
signed-off release, with these four defects.

## Release 1.1 (in progress, not signed off)

The figures in this section are of layouts of the RTL before the function mends above.
Release 1.1 takes out the power and area that closure left behind, without giving back timing
margin: sign-off power at most 75.8 mW on both revisions (10% below release 1.0), cell area
not above release 1.0's, the integrator loop at least +1.0 ns routed. Release 1.0 remains the
release for tape-out. It builds from its tag, its figures stay in the table above and its
sign-off reports are the evidence named in its hand-off manifest. `main` now carries the 1.1
flow. Its committed views are those of flow_17a and eco_layout_17a.

| change | reason (run record) | state |
|---|---|---|
| clock tree of `sg13g2_buf_4` tile trees under `sg13g2_buf_8` roots, taps and last trunk levels, no dummy loads; ECO leaf-slew trigger 0.18 ns at slow | free tree 38.0 of 84.19 mW in release 1.0 (runs/power_budget_14c.rst); 37.0 to 20.9 mW vectorless at the tree stage (runs/clock_power_15a.rst) | flow_15a (tree with `sg13g2_buf_8` leaves on release 1.0's placement): sign-off power 69.29 mW; flow_16b (the committed tree with release 1.1's RTL): tile trees 13.24 mW against 32.23 mW in release 1.0, no dummy loads (runs/flow_16.rst) |
| RTL clock gates on held registers (jbuf capture, playout `valid_q`, cfg address decode, rx_reorder `e_remain`), cycle-exact at the ports | 3,845 free registers draw 20.3 mW; 1,254 of them hold their value in 98 to 100% of workload cycles (runs/register_activity.rst) | bench, coverage and mutants pass (27/30, survivors 17, 21, 25 as before); flow_16b: 2,591 free registers draw 14.57 mW (release 1.0: 3,845, 20.34 mW) |
| tree and global-route estimates scaled to extraction (placement keeps the platform's: scaled, it added 3,233 buffers and broke the utilization window, flow_15b) | routed wire 1.32 times the placement estimate at slow (runs/wire_scale_14c.rst) | flow_16b (runs/flow_16.rst): detailed route before the ECO -0.090 / -0.199 ns WNS / TNS (flow_15a without the scale: -1.133 / -307.0 ns); ECO rounds of 556, 36 and 65 nets, 657 in all (release 1.0: 1,545); the final stage's drift check reads extraction 1.008 (signal) and 1.038 (clock) times the scaled estimate, inside its 10% bound |
| integrator loop repaired to +1.0 ns in the base: 1.0 ns more setup uncertainty at the loop's capture pins in the tree, global-route and ECO stages (`flow/settings/loop.tcl`), none in the ECO revision's repair | the committed flow without it read the loop at +0.831 ns after the tree and +0.139 ns at global route (flow_16a), against the +1.0 ns routed that the ECO needs | flow_16b: +1.111 ns after the tree, +1.007 ns at global route, +1.580 ns in the final stage at slow (release 1.0: +1.009 ns) |
| hold repaired and reported at slow, typical and fast in every stage | sign-off reads hold at all three corners | flow_16b: +0.075 ns at global route, +0.055 ns routed before the ECO, +0.041 ns in the final stage, over the three corners |
| ECO revision: rebuffer chains of three or more cells cut to their last cell after the repair round (`eco/unchain.tcl`), then a second repair round | on flow_16b the layout stage's repair left 12 chains (101 cells, up to 20 in series within 35 um), 0.78 to 2.57 ns on every failing integrator path (runs/eco_layout_16b.rst) | eco_layout_16b: the chains go, but the final stage still reads -0.367 ns (chains removed whole) and -0.464 ns (cut to their last cell) on the integrator, whose new cone crosses from the config registers through about 1.1 ns of wire buffers; not closed |
| ECO netlist form: the LOPS hold selects the integrator's old value behind the adder (`eco/anti_windup_select.patch`, equal to the patched RTL, which sign-off's `rtl` check compares with the final netlist), and the layout stage ends a new cone at a base net of the same function | the first form cleared the step at the adder input, so the whole adder (564 cells) was new logic, placed by relaxation and repaired on estimates (runs/eco_layout_16b.rst) | eco_layout_16c (runs/eco_layout_16c.rst): 134 new cells against 564, 346 base cells moved, final stage setup +0.114 ns and hold +0.042 ns over three corners, integrator loop +0.934 ns (base +1.580 ns); a second build from an empty folder gave the same routed database byte for byte |
| hand-off SDC as plain SDC per mode and corner; per-layer metal density of the final GDS | the chip reads the constraints without the sign-off command; the block carries no metal fill | flow_16b: plain SDC of both modes written and checked port by port at every corner (`make handoff-views`); metal density of its GDS Metal1 27.95% to TopMetal1 10.37%, every layer under the kit's minimum (runs/flow_16.rst) |

flow_16b (runs/flow_16.rst) is the first 1.1 base taken to GDS with the committed flow. Sign-off's
power check alone reads 58.638 mW on its final database (goal 75.8 mW, release 1.0 84.21 mW),
the flow's final stage setup +0.139 ns and hold +0.041 ns over the three corners with the
integrator loop at +1.580 ns, and `make checks` passes on it. Its whole sign-off run
(runs/signoff_16b.rst, with flow_16b's hand-off views copied into the checkout uncommitted)
passes 29 checks, DRC, LVS, IR, power and timing at all three corners among them (`core_clk`
setup +0.1385 ns at slow, hold +0.0409 ns at fast), with cell area 1,850,200 um2 (release 1.0:
1,981,546). It ended in `SIGNOFF FAIL` only on `goals` (a stale pending row, since removed) and
`record`. The base's record run (`--only size,placement,routing,power,constrained,exceptions,slack
--record`) has since written flow_16b's figures to runs/signoff.csv. A second whole base run on the same database then ended in `SIGNOFF PASS ces: 31 passed` (runs/signoff_16b.rst), still with flow_16b's views copied into the checkout uncommitted, so it is not yet the closing order's sign-off.

The ECO revision on flow_16b meets timing in the flow's final stage since its netlist form
changed (runs/eco_layout_16c.rst). Its first two layouts rebuilt the whole integrator adder
and missed setup by 0.367 and 0.464 ns (runs/eco_layout_16b.rst). In the netlist form the
hold selects the old integrator value behind the adder, the adder keeps its base cells, and
the final stage reads setup +0.114 ns, hold +0.042 ns and the integrator loop +0.934 ns, with
`make eco-check-scan` passing. A whole sign-off run on it had not ended when this was
written. Of its checks 27 had passed, `rtl` (by proof), `equiv`, `frozen`, `power` (58.736 mW
against the goal of 75.8 mW), `ir` and `lvs` among them, and `slack` failed only on its stale
pending row, since removed. The ECO revision's DRC, its record run, the hand-off refresh,
the clean `make signoff` and the release runs remain, so 1.1 is not signed off.

The RTL was frozen at a6f3a38, and from then on an RTL change needs a reason from a report, a review or a failing test. Release 1.1's clock gates are such a change, with the power table as their reason, and so are the function mends above, with their failing cases. The outline is fixed with it. The table gives
each target with the latest measured figure and the run that made it (run records in `runs/`).

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| core clock, setup at slow corner | 8.5 ns, 250 ps uncertainty, 5% derates | sign-off +0.1223 ns, every endpoint met, equal to the flow's final report (+0.122 ns); flow_14a -1.274 ns, flow_14b -1.227 ns | signoff runs on flow_14c (a6f3a38 / a6255ec), runs/signoff_14c.rst | met |
| integrator loop margin for the ECO | 1.5 ns placed slack | +1.838 ns placed (flow_12f, the placement of flow_13b and flow_14c); routed at sign-off's slow corner +1.009 ns (flow_14c); the anti-windup ECO's cones met timing in their own repair (see the ECO row) | flow_12f, flow_14c | met when placed |
| hold at slow and fast corners | 50 ps uncertainty | sign-off +0.0499 ns, every corner met | signoff runs on flow_14c | met |
| SRAM clock offset | about 0.9 ns early at slow, DIN hold covered at fast | routed, at sign-off's corners: 0.780 to 1.040 ns slow, 0.292 to 0.471 ns fast; `make check-clocks` passes (register mean 2.869 ns, skew 0.493 ns at slow) | flow_14c | met |
| clock skew at port registers | within 0.5 ns of the register mean at every corner | passes in sign-off's clocks check, clock-pin slew too | signoff run on flow_14c | met |
| slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | every electrical item passes; the ECO stage gives a driver to each SRAM input over 0.45 ns (flow_14a: 6 SRAM input slews over 0.595 ns) | signoff run on flow_14c | met |
| routing | no overflow, clean detailed route, antennas | global route 0 overflow; detailed and ECO routes 0 violations; sign-off routing and antenna checks pass | flow_14c | met |
| reference clock and Gray crossing | 19.44 MHz asynchronous, bounded by one core period | crossings pass on the final netlist | signoff release run on flow_14c | met |
| modes | func and scan shift at 25 MHz | both modes timed at every corner in sign-off (shift: setup +3.274 ns slow, hold +0.0499 ns fast); sdc, constrained and exceptions pass | signoff release run on flow_14c | met |
| scan | eight chains, none mixing clocks | 7 x 2,336-2,337 on core_clk, 65 on ref_clk; `make check-scan` shifts 256 bits through each with no mismatch | flow_13b final netlist | met |
| outline | about 2:1, 53% starting utilization | core 3,292.80 x 1,648.08 um, 52.9% after the scan swap | flow_13b | frozen |
| edges and layers | framer west, switch east, clocks, resets and scan south; signals Metal1-5, grid Metal5 and TopMetal1 | `scripts/check_floorplan.py`, `make check-pin-order` pass | flow_12f | met |
| metal density | not a sign-off check; the block carries no metal fill, so the chip's fill pass must bring each layer within the kit's density rules (Metal1 to Metal5 35 to 60% globally, 25 to 75% in 800 um windows; TopMetal1 and TopMetal2 25 to 70%) | over the die: Metal1 27.95%, Metal2 18.37%, Metal3 26.68%, Metal4 15.51%, Metal5 14.41%, TopMetal1 10.37%, TopMetal2 none; every layer under the kit's minimum, to be filled by the chip | `make metal-density` on flow_16b's GDS (runs/flow_16.rst; flow_15a's within 0.3 points, runs/clock_power_15a.rst); release 1.0's GDS not measured | reported, no fill in the block |
| static IR drop | 3% per rail | 0.060% on VDD and 0.081% on VSS, fed at the assumed TopMetal2 landing points | signoff release run on flow_14c | met |
| throughput | one word, byte and event per cycle | ingress, egress, framer rx, framer tx and event all 100% | signoff bench on a6f3a38 | met |
| size | 62,000 cells planned, at most 93,000 | 62,660 standard cells at 12 paths (16,422 registers; by unit: configuration 14,115, playout 12,860, jitter buffer 8,817, packetizer 7,998, PI 6,697, NCO 4,967, other units 9,357 with the hierarchy kept); 75,014 at 16 paths | size_12 and size_16 synthesis (a6f3a38 / be54c9e), sign-off size check on flow_13b | met, see runs/size_12_16.rst |
| function | bench, coverage, mutants | mended RTL: bench passes at 12, 16, 24 paths (eleven runs each); 98.99% lines, 97.75% branches; mutants 28/30 and 20/20, survivors answered in doc/verification.rst. Release 1.0: 98.1% lines, 96.1% branches, mutants 27/30 and 19/20 | signoff --only lock,design,bench,coverage,mutants on 1c98002 (runs/eco_bench.rst); release 1.0 on a6f3a38 | met |
| ECO revision (LOPS hold), function | bench, coverage, mutants; about 60 gates and one flop | 12 runs pass, the receive and egress cases among them; 99.0% lines, 97.8% branches; mutants 28/30 and 19/20, survivors answered in doc/verification.rst; 5 of 5 planted faults in the hold caught; +60 generic gates and one flop | signoff/ces_eco.toml --only lock,design,bench,coverage,mutants and --only faults on 1c98002 (runs/eco_bench.rst); gate count from runs/eco_function.rst | met |
| ECO revision (LOPS hold), layout | scripted ECO on the signed-off base, at most 2% of cells moved, new flop on a spare leaf and in a scan chain | 454 base cells moved (0.479%), 2,195 nets routed again, 175 more in one repair round and two in the antenna split; setup +0.095 ns, hold +0.051 ns; integrator loop +0.182 ns (base +1.009 ns); scan chain 1 at 2,338 registers, `make eco-check-scan` passes | eco_layout_14c on flow_14c (2e6a31e), runs/eco_layout_14c.rst | met: release run passes (runs/signoff_eco_14c.rst) |

Every miss stands in `signoff/pending` with its figure. The block is hardened flat as one level,
so the timing of `signoff run` is already flat and no separate flat run is needed.

## Tools

The project needs yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts' utilities under `$FLOW_HOME` (for the GDS
merge), and the `signoff` command, which is the project's sign-off. Rumur is needed for
`make model` only, and the Makefile installs it.

## Use

| command | what it does |
|---|---|
| `make test` | model unit tests, case regeneration check, the bench at 12, 16 and 24 paths, the four-state reset check and its planted fault, the self-test of the flow's routed-wire check, and `make eco-test` |
| `make ci` | the test command of CI (`.ci/run`): `make test`, `signoff run --only lock,design,bench,coverage,mutants` (`--only lock,design,bench` for the ECO revision), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make flow` | synthesis to GDS: `synth floorplan pdn place cts grt route eco antenna final gds`, each stage saving a database under `build/flow`; the ECO stage's three rounds each repair on a SPEF extracted in a session of its own, and a stopped run resumes at the round that did not finish; `antenna` gives a gate input that diodes did not mend a buffer of its own (`flow/antenna_split.tcl`) |
| `make checks` | the project's own checks: scan shift through every chain, utilization, SRAM clock offsets and skew, framer pin order (`make checks-fault` plants a fault for each) |
| `make signoff` | `make test`, the whole flow and the ECO revision's layout on its routed database, the own checks on the final views and the ECO revision's scan shift, the hand-off views of both revisions, then `signoff run` on `signoff/ces.toml` and `signoff/ces_eco.toml` |
| `make handoff` | each revision's hand-off in `build/handoff/REVISION`: database, GDS, netlists, SPEF, plain SDC by mode and corner, LEF, Liberty at three corners, framer pin table and sign-off report; `make handoff-refresh HANDOFF_RUN=NAME` also commits the text views under `handoff/` and writes `handoff/manifest.csv` (doc/integration.rst, Hand-off views) |
| `make handoff-sdc HANDOFF_FINAL=FOLDER` | the plain SDC alone, written from a final folder's database and SPEF and checked port by port against the mode files, in `build/handoff/sdc` (`make handoff-sdc-fault` plants two faults) |
| `make metal-density DENSITY_GDS=FILE` | global and windowed density of Metal1 to TopMetal2 against the kit's density rules, in `build/checks/metal_density.txt` (`make metal-density-fault` gives it three bad inputs) |
| `make model` | both Murphi protocol models, clean and with each seeded bug |
| `make eco-rtl` | the ECO revision's RTL: `eco/anti_windup.patch` applied to a copy of `rtl/` in `build/eco/rtl` |
| `make eco-test` | the ECO revision's cases regenerated and compared (`eco-cases-check`), then its twelve bench runs (`eco-run`) |
| `make eco-count` | cells of `ces_pi` and `ces_cfg` synthesized alone, before and after the patch |
| `make eco-layout` | the ECO revision's layout on this checkout's routed database, built first if needed (`ECO_BASE=...` names another one): synthesis of the patched RTL in its netlist form (`eco/anti_windup_select.patch` on the patched copy), `eco/layout.py` (cones copied up to base nets of the same function, old cones swept, new nets repaired, changed nets routed again), antennas, a repair round, rebuffer chains cut (`eco/unchain.tcl`), a second repair round where a chain was cut, antenna split, final views and GDS under `build/eco/flow` |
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
