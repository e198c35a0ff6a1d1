Release 1.1 flow (flow_16a, flow_16b)
=====================================

flow_16a is the committed release 1.1 flow at 2851b15, built from the placement of
runs/flow_15b.rst (release 1.1's RTL, no wire scale in placement, 56.29% utilization).
flow_16b is the same placement with the integrator loop margin of 61ce67c. Both ran with
``make flow`` in checkouts of their own, each with its build folder under /var/cache, four
threads a stage and eight for detailed routing.

The integrator loop after the tree
----------------------------------

Release 1.1's closing target keeps the integrator loop (``pi.freq_integ`` and its cones) at
+1.0 ns or more routed at sign-off's slow corner in the base, since the anti-windup ECO takes
about 0.83 ns of it. flow_16a's reports read the loop's worst path
(``pi.p2_bypass[0]`` to ``pi.freq_integ[8]``) at:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 rebuilt (flow_14c)
     - flow_15a
     - flow_16a
     - flow_16b
   * - tree
     - +1.659 ns
     - +1.679 ns
     - +0.831 ns
     - +1.111 ns
   * - global route
     - +0.947 ns
     - +0.950 ns
     - +0.139 ns
     - +1.007 ns

flow_16a's data path is 6.97 ns from clock pin to D after the tree against 6.04 ns in release
1.0: the new synthesis maps the P3 sum differently (``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``
stages at 0.4 to 0.6 ns slew), and the tree and global-route stages now read the wires 1.32
and 1.27 times heavier at slow, as extraction does. Repair never looked at the loop, which met
the clock. flow_16b therefore gives the loop's capture pins (the D and clock-gate enable
checks of ``pi.freq_integ*``, ``pi.p2_entry*``, ``pi.p2_bypass*`` and the state array) 1.0 ns
more setup uncertainty in the tree, global-route and ECO stages (``flow/settings/loop.tcl``).
The loop reports take the margin off, so that they read the slack against the clock alone;
the stage summaries and endpoint lists include it. The ECO revision's repair sets
``LOOP_SETUP_MARGIN=0``, since its loop only has to meet the clock.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_16a
     - flow_16b
   * - tree stage setup WNS / TNS, hold (slow, scaled estimate)
     - -0.556 / -0.572 ns, +0.091 ns
     - -0.556 / -0.608 ns, +0.091 ns
   * - free tree, vectorless at typical (census)
     - 17.46 mW
     - 17.46 mW
   * - trunk, tile taps, tile-tree buffers, balance cells, clock gates
     - 31, 64, 905, 960, 1,069
     - 31, 64, 905, 960, 1,069
   * - register insertion at slow, min / mean / max (census, unscaled)
     - 2.967 / 3.211 / 3.432 ns
     - 2.967 / 3.211 / 3.432 ns
   * - clock-pin slew 99% / max, typical and slow
     - 71.9 / 100.8 ps, 108.4 / 135.2 ps
     - 71.9 / 100.8 ps, 108.4 / 135.2 ps
   * - global route setup WNS / TNS, hold
     - -0.432 / -6.739 ns, +0.021 ns
     - -0.486 / -2.534 ns, +0.075 ns
   * - global route overflow
     - 0
     - 0

The tree is the same in both runs, since the margin acts only in repair. The worst endpoint
after the tree in both is ``s_axis_tready``: its cone sits in the jitter buffer's logic at
x = 750 um and its port register at the east edge (x = 3,283 um), behind thirteen
``sg13g2_buf_4`` wire repeaters (3.1 ns), launched from tile 6 at 3.90 ns and captured in
tile 23 at 3.35 ns. flow_16a's route was stopped in its first iteration once flow_16b's global
route showed the loop held, so that flow_16b's route had the cores.

Detailed route and its extraction
---------------------------------

flow_16b's detailed route took 1 h 50 min at eight threads (from 03:18 to 05:20, alone on the
machine after flow_16a's route was stopped), four antenna rounds included. The ECO stage's
first round reads the routed database with its own extraction before it changes anything
(``build/flow/eco/round_1/before.rpt``), which gives the route's slack against sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 rebuilt (flow_14c)
     - flow_15a
     - flow_16b
   * - detailed route setup WNS / TNS before the ECO (slow)
     - -1.014 ns / n/a
     - -1.133 / -307.0 ns
     - -0.090 / -0.199 ns
   * - hold before the ECO
     - n/a
     - +0.031 ns
     - +0.055 ns
   * - worst endpoint
     - n/a
     - n/a
     - ``s_axis_tready`` (above)

flow_16b's figures include the loop margin: a loop endpoint under +1.0 ns would read
negative here, and none is among the 50 worst. ``make check-clocks`` on the routed database
passes (slow register mean 2.992 ns, SRAM offsets 0.767 to 1.015 ns in the 0.65 to 1.15 ns
window; fast 0.271 to 0.426 ns in 0.26 to 1.15 ns).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - flow_15a
     - flow_16b
   * - 1: leaves over the 0.18 ns trigger, SRAM inputs given a driver, nets changed
     - n/a, n/a, 996
     - 14 leaves (25 groups buffered), 96, 556 (129 cells resized, 38 buffers in
       repair_design, 1 in setup repair, 9 upsized; 17 + 3 + 2 antenna diodes)
   * - 2: same
     - n/a, n/a, 173
     - 0 leaves, 7, 36 (10 resized, 2 buffers)
   * - slack read before round 2 (setup, hold; loop margin included)
     - n/a
     - +0.072 ns (``s_axis_tready``), +0.060 ns
   * - slack read before round 3 (setup, hold; loop margin included)
     - n/a
     - +0.072 ns (``s_axis_tready``), +0.060 ns
   * - 3: same
     - 0 leaves, n/a, 266 nets
     - 0 leaves, 0, 65 (27 nets repaired for slew with 2 buffers; setup repair resized 8
       cells, inserted 11 buffers and swapped 9 pins)
   * - nets changed in all rounds
     - 1,435
     - 657 (release 1.0, flow_14c: 1,545)

The first round's regrouping and SRAM drivers account for most of its 556 nets: its own setup
repair inserted one buffer and resized nine cells. Round 1's extraction still shows 426 pins
over the flow's 0.8 ns slew limit (``before.rpt``; the worst 1.42 ns) and round 2's 100, among
them one net whose five loads read 1.58 ns, which rounds 2 and 3 repair.

Round 1's own antenna rounds left two nets over the rule and round 2 one, a
``sg13g2_nand2_1`` input whose Metal2 ratio read 200.8 against 200 after the route and after
each of its first three diode rounds (``build/flow/eco/round_2/antenna_*.rpt``). The session
that ran round 2 ended inside its third antenna round. f340909 then made each round a make
target of its own, and added the ``antenna`` stage after the rounds (``flow/antenna_split.tcl``,
the ECO revision's split of release 1.0, which gives such an input a ``sg13g2_buf_4`` of its
own). ``make flow`` started again at round 2, whose third diode round (the last that
``antenna_rounds 3`` allows) mended the net; round 3 had no violation, and the new stage found
no gate input over the rule and passed the database on unchanged. Each diode round costs about
18 minutes of detailed routing, so round 2 took 1 h 20 min.

Antenna stage, final stage and GDS
----------------------------------

The final stage (``flow/final.tcl``) reads the database with its own extraction at the three
sign-off corners and no loop margin:

.. list-table::
   :header-rows: 1

   * - figure
     - flow_15a
     - flow_16b
   * - setup worst slack over the corners, TNS
     - +0.048 ns, 0
     - +0.139 ns, 0
   * - hold worst slack over the corners
     - +0.052 ns
     - +0.041 ns
   * - integrator loop at slow (``pi.p2_bypass[0]`` to ``pi.freq_integ[8]``)
     - +1.167 ns
     - +1.580 ns
   * - worst clock-gate enable (``gate_enables.rpt``)
     - n/a
     - +0.182 ns
   * - slew, capacitance and fanout violations
     - none
     - none

The base thus keeps +1.580 ns on the loop, 0.58 ns above the +1.0 ns that the anti-windup ECO
needs (release 1.0: +1.009 ns).

The final stage's drift check reads extraction over the estimate again on the final
database (``build/flow/final/wire_scale/table.txt``). The first half is the platform's
estimate, as release 1.0 used it; the second the estimate with the committed scale
(``flow/settings/wire_scale.tcl``, measured on flow_14c), which the check bounds at 10%:

.. list-table:: Extracted over estimated wire capacitance, flow_16b's final database, slow / fast / typical
   :header-rows: 1

   * - nets (pins)
     - platform estimate
     - scaled estimate
   * - signal, all 86,449
     - 1.331 / 1.045 / 1.188
     - 1.008 / 1.008 / 1.008
   * - signal, 2 pins (42,831)
     - 1.367 / 1.074 / 1.220
     - 1.035
   * - signal, 3 pins (18,975)
     - 1.329 / 1.044 / 1.186
     - 1.007
   * - signal, 4 to 5 pins (12,554)
     - 1.318 / 1.036 / 1.177
     - 0.999
   * - signal, 6 to 9 pins (12,089)
     - 1.295 / 1.017 / 1.156
     - 0.981
   * - clock, all 7,489
     - 1.337 / 1.051 / 1.194
     - 1.038 / 1.037 / 1.037
   * - clock, 2 pins (2,281)
     - 1.576 / 1.239 / 1.407
     - 1.223

``wire_scale: ... bound 0.1 ok`` for both kinds at every corner. Two-pin clock nets (the tile
trees' leaf stubs) still read 22% heavier than the scaled estimate; they are 2,281 short nets,
and the all-clock figure is inside the bound. The GDS (``make gds``) followed.

Project checks, power and metal density
---------------------------------------

``make checks CLOCKS_DB=build/flow/final/ces.odb`` on the final views passes: scan shift
through every chain, utilization 56.29%, pin order (41 framer pins) and the clocks:

.. list-table:: ``make check-clocks`` on the final database, sign-off's extraction
   :header-rows: 1

   * - figure
     - release 1.0 (flow_14a)
     - flow_16b
   * - register insertion at slow, min / mean / max
     - 2.664 / 2.880 / 3.158 ns
     - 2.659 / 2.971 / 3.266 ns
   * - register skew at slow
     - 0.495 ns
     - 0.607 ns
   * - register insertion at fast, mean (skew)
     - 1.299 ns (0.274)
     - 1.261 ns (0.290)
   * - ``ref_clk`` insertion at slow, mean (skew)
     - n/a
     - 1.517 ns (0.175)
   * - SRAM offsets at slow
     - 0.781 to 1.040 ns
     - 0.773 to 1.006 ns, all inside 0.65 to 1.15
   * - SRAM offsets at fast
     - 0.292 ns least
     - 0.276 to 0.421 ns, all inside 0.26 to 1.15

Sign-off's power check alone on the final database (``signoff run signoff/ces.toml --only
power -j 4``, 456 s) reads **58.638 mW** (release 1.0: 84.21 mW, goal 75.8 mW): 25.6 mW and
30.4% below release 1.0. By class (``scripts/power_budget.py`` on that run's
``power/instances.tsv``, with ``scripts/cell_origin.py`` over the stage databases):

.. list-table:: Sign-off power by class, mW (cells)
   :header-rows: 1

   * - class
     - release 1.0 (flow_14c rebuilt, before the ECO)
     - flow_15a (before the ECO)
     - flow_16b (final)
   * - tile trees
     - 32.227 (1,249)
     - 19.617
     - 13.241 (958)
   * - clock trunk and tile taps
     - 2.651 (95)
     - 1.730
     - 1.791 (95)
   * - balance cells and SRAM clock taps
     - 2.432 (762)
     - 2.713 (816)
     - 3.509 (970)
   * - dummy loads of the tree builder
     - 0.694 (1,360)
     - none
     - none
   * - clock gates
     - 2.002 (1,040)
     - 1.967
     - 2.027 (1,069)
   * - gated subtrees
     - 2.097 (4,244)
     - 1.230
     - 1.474 (4,395)
   * - free registers
     - 20.338 (3,845)
     - 20.294
     - 14.571 (2,591)
   * - gated registers
     - 7.565 (12,577)
     - 7.562
     - 7.941 (13,840)
   * - SRAMs
     - 4.610
     - 4.610
     - 4.610
   * - logic from synthesis
     - 3.993
     - 3.977
     - 3.954 (45,734)
   * - repair buffers
     - 5.462 (20,351)
     - 5.448 (20,347)
     - 5.389 (20,878)
   * - hold cells
     - 0.085 (558)
     - 0.077 (483)
     - 0.098 (547)
   * - SRAM pin drivers
     - 0.029 (608)
     - n/a
     - 0.034 (711)
   * - antenna diodes, tie and unassigned cells
     - 0.000 (574, 1,469)
     - n/a
     - 0.000 (561, 1,469)
   * - total
     - 84.185
     - 69.254
     - 58.638

Free registers by unit in flow_16b: cfg 687 (3.438 mW), nco 384 (3.009), pi 348 (2.148), jbuf
223 (1.317), top level 216 (1.185), rx_parse 125 (0.742), playout 146 (0.734), pktz 128
(0.661), rx_reorder 110 (0.513), tx_build 89 (0.441), tsu 133 (0.373), reset synchronizer 2
(0.010). The four RTL gating changes of release 1.1 (runs/register_activity.rst) moved 1,254
registers behind gates: jbuf's free registers fell from 727 to 223, playout's from 530 to
146, cfg's from 909 to 687 and rx_reorder's from 254 to 110. Free registers draw 5.7 mW less,
and the tile trees (958 buffers), with fewer free leaves to drive, 6.4 mW less than flow_15a.

Cells inserted after synthesis, by the stage that first held them: repair buffers 19,740 from
placement (5.265 mW), 851 from the tree stage, 233 from global route and 54 from the three ECO
rounds; hold cells 434 from the tree stage and 113 from global route, none from the ECO
rounds; SRAM pin drivers 608 from the tree stage and 103 from the ECO rounds; antenna diodes
285 from global route, 251 from detailed route and 25 from the ECO rounds.

Metal density of its GDS (``make metal-density DENSITY_GDS=build/flow/final/ces.gds``), with
no metal fill in the block, over the die and in windows of 800 um stepped by 400 um:

.. list-table::
   :header-rows: 1

   * - layer
     - global
     - windows, least to most
     - kit's rule
   * - Metal1
     - 27.95%
     - 25.54 to 32.43%
     - 35 to 60% (M1.j)
   * - Metal2
     - 18.37%
     - 14.09 to 22.42%
     - 35 to 60% (M2.j)
   * - Metal3
     - 26.68%
     - 19.87 to 32.38%
     - 35 to 60% (M3.j)
   * - Metal4
     - 15.51%
     - 9.38 to 20.27%
     - 35 to 60% (M4.j)
   * - Metal5
     - 14.41%
     - 6.14 to 29.06%
     - 35 to 60% (M5.j)
   * - TopMetal1
     - 10.37%
     - 10.35 to 10.95%
     - 25 to 70% (TM1.c)
   * - TopMetal2
     - none
     - none
     - 25 to 70% (TM2.c)

Every layer is under the kit's minimum, as in flow_15a (Metal1 27.96%, Metal5 14.38%); the
chip's fill pass must bring them up. Sign-off does not check metal density.

The layout
----------

``make pictures RUN=flow_16b``: the routed block by unit (``runs/flow_16b/block.png``), the
clock tree (``clock_tree.png``: 6,408 buffers and inverters, 1,069 gates, 10 SRAM taps, 16,431
registers, levels 1 to 15) and the global route's congestion (``congestion.png``: 460 x 232
GCells of 7.2 um, 0 over capacity; Metal3 63% and Metal2 66% used).

.. image:: flow_16b/block.png

Not done
--------

* flow_16b's whole sign-off run (runs/signoff_16b.rst) passes 29 checks and ends in SIGNOFF
  FAIL on goals (a stale pending row, now removed) and record (release 1.0's figures until the
  record run), so flow_16b is not signed off.
* The ECO revision on flow_16b misses setup on the integrator in both of its layouts
  (-0.367 and -0.464 ns in the final stage at slow, runs/eco_layout_16b.rst), so it has no
  sign-off run, scan shift or hand-off views yet.
* ``make check-clocks`` was run on the routed and the final databases, not between the ECO
  rounds.
* The ``ref_clk`` register arrival at slow is 1.276 ns from the pin in flow_16b's views against
  0.522 ns in release 1.0's (doc/integration.rst, Release 1.1 candidate). The cause is
  placement, not a ``ref_clk`` setting. The 63 timestamp counter registers moved from the
  macro-free west zone (x 281 to 437 um) to just north of ``jbuf.g_bank[3]`` (x 829 to 936 um,
  y 949 to 1032 um), while the two reset synchronizer registers stayed by the south pins. The
  tree builder centres its root between the two groups, south of the macro, so 14 of the 16
  leaf buffers sit below the SRAM and their nets route 870 to 1,280 um around its east end
  (half-perimeter 295 to 420 um). Those leaves read up to 0.359 ns of clock-pin slew at slow
  after routing, and the first ECO round's 25 leaf groups are all on ``ref_clk``, adding about
  0.18 ns. The smaller tree buffers add 0.04 to 0.15 ns (a tree built on the placed database
  alone: 0.711 ns with release 1.0's settings on release 1.0's placement, 0.985 ns with them
  on flow_16b's, 1.134 ns with release 1.1's). The spread from the mean is -0.075 / +0.100 ns
  against the 0.5 ns limit, final clock-pin slew 0.061 ns, and ``ref_clk`` setup +43.8 ns,
  so no limit is at risk; the ports timed by ``ref_clk`` (``ref_rst_n``, scan chain 7) move
  by about 0.75 ns in the views. A separate root for the two synchronizer registers, or a
  region for the timestamp unit, would keep the counter's tree north of the macro; neither
  was tried. The path was read on flow_16b's final database with its slow SPEF and on the
  rebuild of flow_14c at 010714f (which gives release 1.0's 0.511 / 0.522 / 0.547 ns).
* A second build of the flow from an empty build folder at f340909 reproduced flow_16b's
  placement, tree, global-route, detailed-route, ECO-round, antenna and final databases and
  the final netlist bit for bit (equal SHA-256). Its GDS has the same size and differs only
  in the date fields of the library and structure records.
* flow_16a was not routed to the end.
