Second pass: global route without detours, clock gates at their registers, ECO on the routed database
=====================================================================================================

flow_13b starts from the placed database of flow_12f (the frozen RTL a6f3a38, same synthesis,
floorplan, power grid and placement; the placement stage's script and settings are
unchanged) and reruns the clock tree, global route, detailed route and the new ECO stage.
The runs before it that decided the changes are recorded here too.

Global route trials (flow_13a)
------------------------------

flow_12f's global route ended with 51 overflows and detoured nets (run record flow_12f).
Its congestion report put 331 of the 396 overflows after ten rounds on the horizontal
layers, in the southern channel between x = 1,400 and 2,200 um, while Metal4 carried 14% of
its capacity. Fifty-round trials on the flow_12f clock-tree database, 4 threads::

    adjustments Metal2/3/4/5   rounds to converge  overflow  WNS (global-route RC)  hold
    0.4 / 0.3 / 0.1 / 0.1      did not (50)        51        -6.744                 -2.888
    0.4 / 0.2 / 0.1 / 0.05     14                  0         -1.337                 -1.202
    0.3 / 0.15 / 0.05 / 0.0    10                  0         -1.331                 -0.940

The last setting is the flow's now (``grt_layer_adjustments``). The worst path left is the
reset recovery through the reset tree, which repair fixes. The detailed router, which had
cleared flow_12f's 51 overflows in four iterations, routed the result clean (below).

CUGR (``global_route -use_cugr``) was tried once on the same database: 13 s, but 8,688
overflows, so it was not taken further.

flow_13a ran the new global-route stage (repair on global-route parasitics, then antenna
repair) on flow_12f's clock tree: 0 overflow, then repair left WNS -1.078 ns and the
integrator loop at -0.159 ns, with 3,900 hold buffers added at global route. It was not
routed: the clock tree itself was the cause (next section).

Clock tree: clock gates at their registers
------------------------------------------

flow_12f's clock-gate cells (``sg13g2_slgcp_1``, the kit's only test-enable gate) stood where
the placer put them, beside their enable logic, and drove long wires to their subtrees: the
tree stage reported 1.57 ns of slew at the first buffer below a jitter-buffer entry gate.
The builder then delayed the free registers by 2.5 ns to match the slow gated branches. The
tree stage now moves each gate to the centre of the registers that it clocks before the
tree is built. Same placed database, 4 threads::

    figure                                 flow_12f        flow_13b
    register mean arrival, slow            5.295 ns        4.533 ns
    hold endpoints before repair           6,430 (-0.557)  3,490 (-0.395)
    hold buffers added                     6,671           49
    setup WNS after repair                 -0.042 ns       +0.041 ns
    hold after repair                      +0.075 ns       +0.003 ns
    integrator loop                        +1.722 ns       +1.720 ns
    utilization after the tree             64%             62%

SRAM clock offsets (``make check-clocks`` window 0.65 to 1.15 ns slow, at least 0.26 ns
fast)::

    slow  bank 0 0.884  1 0.672  2 1.859  3 0.992  4 0.671  5 1.858  6 1.150  7 0.595
          payload 0.964  template 0.964
    fast  bank 7 0.239, all others 0.299 to 0.823

Banks 2 and 5 (above) and bank 7 (below, both corners) are still outside the window.

A second change was tried and dropped: every clock load more than 100 um from its driver
regrouped behind a buffer at the tree stage. Clock-pin slew at the typical corner fell
from 227 pins over 150 ps (worst 0.610 ns) to 61 (worst 0.240 ns), but hold before repair
grew to 6,050 endpoints at -1.087 ns, setup to -0.245 ns, and the integrator loop fell to
+1.392 ns, because only the far loads of each leaf got the extra stage. The ECO stage
(below) regroups whole leaves instead.

Global route (flow_13b)
-----------------------

Converged in ten rounds (1 min 34 s), no overflow; 11.9 m of wire::

    Metal2 44.1%   Metal3 56.1%   Metal4 9.8%   Metal5 24.3%

On global-route parasitics before repair: WNS -1.344 ns, TNS -477 ns, hold -0.928 ns
(2,646 endpoints). After repair_design, setup and hold repair (hold margin 0.1 ns): WNS
-0.832 ns, TNS -35.6 ns, hold -0.027 ns, integrator loop +0.797 ns. The setup misses left are
NCO phase and ``fr_rclk_en`` registers, whose paths from the gated ``nco.freq`` registers now
carry up to four hold delay cells (0.65 to 0.74 ns each): hold repair put them on the
segment that the short and long paths share. Antenna repair on the global route: 439
violations, then 160, 14, 6 and none after three rounds. The stage took 37 minutes, most of
it in hold repair, which reroutes each changed net.

Detailed route
--------------

12 threads, 42 minutes with three antenna rounds::

    iterations 71,291  24,989  22,221  688  19  8  8  0 violations
    antenna round 1: 168 nets, routed again to 0 violations
    antenna round 2: 6 nets, routed again to 0 violations
    antenna round 3: none left

10.1 m of wire: Metal2 2.30 m, Metal3 4.55 m, Metal4 0.84 m, Metal5 2.44 m.

Rebuilt from a clean checkout
-----------------------------

The build folder was lost with its machine, so flow_13b was rebuilt from the committed files
(3892301, 4 threads, router on 12): synthesis gave the same counts (16,422 registers, 452
clock gates, 2,621,106 um2), and the global-route stage ended on the same figures to the
picosecond (WNS -0.832 ns, TNS -35.614 ns, hold -0.027 ns). The figures below are from this
rebuild. Synthesis to placement took 28 minutes, the tree 4, global route 41 and detailed
route 47.

ECO stage
---------

The first ECO run (on the lost build) stopped in the detailed router before its first
iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(...) end=(...), layer ... on net net1417

on nets that the ECO had not touched (net1417, net345, net836, net1198, cfg.tmpl_wdata[20], all
near x = 3,020 to 3,140 um). That session had run the extraction (``extract_parasitics``) in
the same database as the route; the final stage already notes that extraction drops the
router's patches, so it rewrites the wires that it reads. The extraction now runs in a
session of its own (``flow/extract.tcl``) and the ECO reads its SPEF, and the router read
the ECO's database without an error. ``flow/wire_check.tcl`` walks every wire before the route
and counts segments whose ends differ in both x and y: it found none in the routed database,
none after an extraction of it in a separate trial session, and none before the ECO's route.
It therefore does not show what the router objected to, and stays only as a guard against
plainly diagonal segments; the cause above is the likely one, not a proven one.

On the routed database, with its extracted parasitics::

    before the ECO       WNS -1.195 ns   TNS -55.0 ns   hold -0.004 ns
    clock leaves         514 over 130 ps at the slow corner, regrouped behind 744 buffers
    repair_design        126 slew, 27 fanout and 19 capacitance misses: 103 cells resized, 46 buffers
    setup repair         218 endpoints; 208 buffers, 48 pin swaps; WNS -0.098 ns (one endpoint,
                         cfg.cnt_dup_path[0])
    hold repair          56 endpoints (-0.038 ns), 51 buffers, hold +0.050 ns
    nets routed again    2,194 changed, 1,353 wires removed, global route 0 overflow

The repair ran on extracted parasitics for the nets that existed and on wire-load models for
the nets it created (EST-0027 in the log), so its figures for new nets are estimates; the
final stage's extraction gives the figures that count.

After the ECO
-------------

The ECO's route: detailed routing of the changed nets ended clean after eleven iterations
(55 shorts on Metal2 to Metal5 for two single-threaded "guides tiles" iterations of 8 minutes
each, then 2, 1 and 0); antenna rounds 19 nets, then 2, then none. 0 router violations and 0
antenna nets at the end. The stage took 66 minutes (router on 12 threads).

Final stage, extracted (``build/flow/final/summary.rpt``), slow corner for setup and fast for
hold::

    WNS -0.621 ns   TNS -19.703 ns   hold -0.125 ns   integrator loop +1.205 ns
    utilization 64% (3,493,302 um2 of cells and macros)

Worst setup endpoints are ``playout.valid_q[*]`` (-0.55 to -0.62 ns), from the configuration
registers (``cfg.cfg_rx_len[10]``, behind the gated ``cfg.g_path[1].rx_format`` clock) through
about twenty cells. The clock tree's insertion delay at the slow corner is about 4.5 ns,
eleven of its stages on this path being the builder's ``delaybuf`` balancing chains; the
setup skew report puts 3.345 ns between a jitter-buffer address register and bank 5's
SRAM clock pin. The remaining misses are therefore tree-dominated; flow_13c's trimmed SRAM
taps and smaller global-route misses address part of them.

Layout picture of the final database (cells and fill blue, SRAMs gold, pins red, no wires
drawn): ``runs/flow_13b/final.png``.

Pictures
--------

``make pictures RUN=flow_13b`` draws three pictures from the run's final and global-route
databases (``scripts/picture_block.py``, ``picture_clock.py`` and ``picture_congestion.py``).

.. image:: flow_13b/block.png

The final database without fill. Synthesis leaves most gates with a bare number, so each gate
takes the unit of the nearest named register, counted in nets crossed (clock, scan, reset and
nets of more than 32 pins are not crossed). Gates on a unit boundary can fall either way. The
configuration unit comes out largest (19,218 cells), ahead of playout (10,444) and the jitter
buffers (10,165). Repair, hold and antenna cells (29,260) are light grey and the clock tree
(7,587) dark grey. Only the Metal4 and Metal5 wires are drawn.

.. image:: flow_13b/clock_tree.png

The clock tree of the final database, traced from ``core_clk`` and ``ref_clk``. Each net is
drawn as straight lines from its driver to its loads, not as its routed wires, and coloured by
its level, which counts the buffers, inverters, delay cells and clock gates between it and the
port. The tree has 7,122 buffers and inverters and 452 clock gates over 16,422 registers, whose
clock pins lie at levels 4 to 37. The SRAM clock pins lie at levels 14 (banks 2 and 5), 22
(bank 6), 25 (payload and template SRAMs) and 28 (the other five banks), behind 13 tap cells.
Levels stand in for insertion delay. No timing is read.

.. image:: flow_13b/congestion.png

Usage over capacity per 7.2 um GCell, as global routing stored it in the GCell grid of the
grt database (after repair and the incremental reroute). Blocked tracks count as used, so
the layer adjustments set a floor in open GCells. GCells that a macro covers even in part are
drawn grey and left out of the counts. No GCell is over capacity. 227 GCells are full on the
horizontal layers, 201 of them in the southern channel between x = 1,400 and 2,200 um, and
34 on the vertical layers. Outside the macros, Metal2 is 67% used, Metal3 65%, Metal4 25%
and Metal5 28%. The vertical stripes every 37.8 um are the power grid's via columns. The two
even orange blocks in the middle SRAM row are its gaps, which hold no cells and carry the
north-south wires across that row (Metal2 at 14 and Metal4 at 13 of 15 tracks).
