Release 1.1 flow built past placement (flow_16a, flow_16b)
==========================================================

flow_16a is the committed release 1.1 flow at 2851b15, built from the placement of
runs/flow_15b.rst (release 1.1's RTL, no wire scale in placement, 56.29% utilization).
flow_16b is the same placement with the integrator loop margin of 61ce67c. Both ran with
``make flow`` in checkouts of their own, each with its build folder under /var/cache, four
threads a stage and eight for detailed routing.

The integrator loop after the tree
----------------------------------

The issue's closing target keeps the integrator loop (``pi.freq_integ`` and its cones) at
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
   * - 3
     - 266 nets
     - running when this record was written

The first round's regrouping and SRAM drivers account for most of its 556 nets: its own setup
repair inserted one buffer and resized nine cells. Round 1's extraction still shows 426 pins
over the flow's 0.8 ns slew limit (``before.rpt``; the worst 1.42 ns) and round 2's 100, among
them one net whose five loads read 1.58 ns, which rounds 2 and 3 repair.

Not done
--------

flow_16b's third ECO round, final stage (with the wire scale's drift check), GDS, sign-off,
power budget by class, the ECO revision on it, ``make checks`` and the hand-off refresh were
still to come when this record was written. flow_16a was not routed to the end.
