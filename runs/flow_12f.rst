First full pass of the frozen RTL
=================================

flow_12f is the frozen RTL (a6f3a38) through the committed flow, from synthesis on. Placement
is routability-driven at density 0.55 with the gaps of the middle strip free of cells
(place_12c.rst), and the outline is the one that 53% gives for this RTL.

Placement
---------

.. image:: flow_12f/place.png
   :width: 100%

62,670 cells from synthesis (16,422 registers, 452 clock gates), core 3,292.80 x 1,648.08 um,
52.9% after the scan swap and 56% after repair. Slow corner, ideal clocks::

    tns max -0.104
    wns max -0.059
    jbuf.capture[173] (SRAM DOUT to capture register)   -0.002
    worst hold (ideal clocks)                            -0.518

The integrator loop has +1.838 ns here (``flow/report_loop.tcl`` on the placed database after
``estimate_parasitics -placement``), above the 1.5 ns kept for the ECO, and the worst
clock-gate enable +0.691 ns. The DOUT paths are met once the SRAM clocks run early. Eight chains were stitched: seven of
2,336 or 2,337 registers on ``core_clk`` and one of 65 on ``ref_clk``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register mean arrival, slow / fast
     - 5.295 / 2.689 ns
   * - register clock spread (``report_clock_skew``, setup)
     - 5.678 ns latest register, 2.419 ns earliest gate
   * - delay buffers from the builder's balancing
     - 871
   * - hold before repair, buffers, after repair
     - 6,430 endpoints (-0.557 ns on SRAM DIN), 6,671 buffers, +0.075 ns
   * - setup WNS / TNS after repair
     - -0.042 / -0.042 ns (one packetizer clock-gate enable)
   * - integrator loop
     - +1.722 ns
   * - utilization after the tree and repair
     - 64%

SRAM clock offsets against the register mean (``make check-clocks``)::

    slow  bank 0  0.801   bank 1  0.673   bank 2  1.667   bank 3  0.909   bank 4  0.720
          bank 5  1.583   bank 6  1.302   bank 7  0.510   payload 0.931   template 0.928
    fast  bank 7  0.150   all others 0.289 to 0.479

The check fails on banks 2, 5, 6 (offset above 1.15 ns) and bank 7 (0.510 ns slow, 0.150 ns
fast). The tap is chosen once, from an estimate of the tap buffer, on the nearest register's
path to the root. For banks 2, 5 and 6 that register is gated, so only the clock-gate tree,
which arrives early, was left to tap. Hold repair covered the short offsets with delay cells
on DIN, as the specification allows, and a long offset costs only setup margin on the SRAM
inputs, which have several nanoseconds to spare. Two attempts to pull the offsets into the
window were dropped: moving each gated subtree's root buffer next to its gate, and stepping
each tap along an ungated path after measuring it. Both loaded the trunk nets and unbalanced
the tree (hold -0.46 ns after repair, integrator loop 1.07 ns).

The tree builder also left two gated nets with 16 sinks, against the kit's fanout limit of 8.
Their sinks are now split in groups of 8 behind their own buffers. Gate outputs that drive a
long wire to their subtree still reach 1.2 ns of slew at the slow corner, under the Liberty
limit but over the 0.8 ns the flow repairs data nets to.

Global route
------------

With the placement's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) the
rip-up slowed to three minutes a round and was stopped at round 25. Ten-round trials on the
clock-tree database compared the two settings::

    placement's adjustments   Metal3 1,788  Metal4 6,103  Metal5 3,048   total 11,859
    0.4 / 0.3 / 0.1 / 0.1     Metal3    95  Metal4    29  Metal5   236   total    396

The full route with the second setting ran its 50 rounds in 30 minutes and ended with 51
overflows, 9 on Metal3 and 42 on Metal5, all in the southern channel beside the west gap
(x 1,400 to 1,600 um, y 200 to 600 um), 13.5 m of wire. The stage was carried on with
``GRT_ALLOW_OVERFLOW=1`` so that the block reaches GDS in this pass, and the detailed router
was left to clear the 51.

The antenna repair in the same stage was stopped after 25 minutes. Its first round found 436
violations and added 275 jumpers and 336 diodes, and each incremental reroute of the 34,652
touched nets ran the full rip-up again because overflow was left. Antennas are now repaired
after detailed routing, and the timing repair at global route was dropped for the same reason.

The price shows in the global-route parasitics. To get round the congestion the rip-up sent
some nets on long detours, and the slow corner reads WNS -6.744 ns, TNS -3,541 ns and hold
-2.888 ns::

    playout.req_path[3] -> place43018 (0.95 pF) -> place43016   3.304 ns
    place37406 (1.04 pF) -> _60859_ (nor3_1)                    3.795 ns
    endpoint playout.quad_q[52]                                 -6.744 ns

These are nets whose wire grew by millimetres, far beyond what placement estimated, and
repair with the routed parasitics (buffering and sizing of these nets) is the next step.

Detailed route, antennas and GDS
--------------------------------

Detailed routing (12 threads, 43 minutes with the antenna round, final views and GDS) cleared
the 51 global-route overflows and ended clean::

    iteration 0  59,844   1  16,733   2  14,477   3  298   4  0 violations

The antenna round after it found 410 nets (445 pins), added 843 diodes, routed again to 0
violations, and left 20 nets with antenna violations (21 pins), 4 of them clock-tree nets.
With ``antenna_rounds`` at 1 no further round was made. Fill went in before routing, without
decap cells. The GDS was merged from the DEF with the kit's cell and SRAM layouts.

.. image:: flow_12f/final.png
   :width: 100%

The final placement with fill (wires are not drawn). Utilization after the tree and repair
is 64%.

Timing on the extracted final views (``flow/final.tcl``, one extraction for both corners)::

    slow  WNS -8.541 ns  TNS -4,375 ns   worst: playout.quad_q[53] (req_path decode, detoured nets)
    slow  hold -1.697 ns on jbuf.g_bank[2].entry_address[22] (reset removal)
    fast  hold -1.863 ns on the same register
    clock skew (setup, core_clk) 5.473 ns: 8.713 ns latest register, 3.208 ns earliest SRAM
    integrator loop +1.403 ns

The global route's detours reached the clock tree as well: the latest register clock now
arrives at 8.7 ns against a mean of 5.3 ns after the tree, which gives the hold misses, and
the long data nets give the setup misses. The routed integrator loop has 1.403 ns, under the
1.5 ns kept for the ECO (1.838 ns placed).

What failed or is open
----------------------

- The routed block misses setup and hold by wide margins. The cause is the congestion
  around the centre of the core, which the global route resolved by detours, not the RTL.
  Next steps: a placement that leaves the rip-up less to do (the overflow started at 396 in
  ten rounds), repair on global-route parasitics before detailed routing, and an ECO stage
  on the routed database for what remains.
- 20 antenna nets are left.
- ``make check-clocks`` fails on four SRAM offsets (above).
