ECO revision on the mended base (eco_layout_17a)
================================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out by ``make eco-layout`` at
53c0d21 on flow_17a's final database, the base with the four function mends
(runs/flow_17a.rst). The stage, its settings and the netlist form
(``eco/anti_windup_select.patch``) are those of eco_layout_16c, and the base database was only
read. The run followed the base flow in the same checkout and build folder.

.. image:: eco_layout_17a/block.png
   :width: 100%

Layout stage
------------

From its log::

    eco: 33 registers with a new next state, 1 added, 0 removed
    eco: the new cones hold 112 cells fed by 151 signals, 91 of them base nets of the same function
    eco: 43 cells swept from the old cones
    eco: cfg.cfg_lops_hold$_DFF_PN0_ on clock leaf clknet_1_0__leaf__41351_ (5 loads before),
         scan chain 1 between cfg.cfg_ki[2] and cfg.cfg_kp[2]
    eco: 72 base signals taken through a buffer beside their source
    eco: 185 cells added, 0 connections to nets without a spare load
    eco: after the patch every register and output agrees with build/eco/flow/synth/ces.v
    eco: integrator loop -1.025 ns with placement parasitics, before repair
    eco: integrator loop 0.675 ns with placement parasitics, after repair round 1
    eco: integrator loop 2.615 ns with global-route parasitics, before repair
    eco: 165 buffers added on the new nets in all
    eco: 263 base cells moved (0.281% of 93534), 0 resized
    eco: 1142 nets to route again, global route overflow 0
    eco: 0 router violations
    eco: 1 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

The repair round (``flow/eco.tcl`` round 3 with no loop margin) read setup +0.138 ns and hold
+0.060 ns before it started, found 28 slew and one fanout violation, resized 6 cells,
inserted 3 buffers and changed 31 nets. The unchain stage found no rebuffer chain of three or
more cells, so the second repair round did not run, and the antenna split found no gate input
over the rule.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - eco_layout_16c on flow_16b
     - eco_layout_17a on flow_17a
   * - new cone cells, base nets taken by function, cells swept
     - 134, 89, 60
     - 112, 91, 43
   * - base cells moved
     - 346 (0.369%)
     - 263 (0.281%)
   * - nets routed again by the layout stage, by the repair round
     - 1,416, 91
     - 1,142, 31
   * - final stage setup / hold over the three corners
     - +0.114 / +0.042 ns
     - +0.106 / +0.060 ns
   * - integrator loop at slow (base)
     - +0.934 ns (+1.580 ns)
     - +0.924 ns (+1.658 ns)
   * - new flop, leaf and chain
     - clock leaf with 1 load before, chain 1 at 2,339 registers
     - clock leaf with 5 loads before, chain 1 at 2,340 registers

The ECO takes 0.734 ns of the base's loop margin (eco_layout_16c: 0.646 ns), and the loop
keeps +0.924 ns. ``make eco-check-scan`` passes, with chain 1 complete at 2,340 registers on
``core_clk``. The layout stage, repair, split, final stage and GDS took 55 minutes together.

Record run
----------

``signoff run signoff/ces_eco.toml --only bench,size,placement,routing,power,constrained,exceptions,slack
--record -j 8`` on this layout (checkout at 47875bc) passed its eight checks and wrote the ECO
revision's 19 figures to runs/signoff.csv::

    PASS  slack        39 of 39 items passed, 165 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  routing      6 of 6 items passed, 465 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ces_eco:record: remove the row
    figures: ... synth_cells=62682 ... cell_area_um2=1.854e+06 wire_length_um=9.6361e+06 power_mw=55.98
      setup_slack_ns=0.10588 hold_slack_ns=0.060465 timed_endpoints=1.0335e+05 ...

``record`` failed only on its pending row, which then went. Power reads 55.980 mW (base
flow_17a 55.929 mW, goal 75.8 mW), cell area 1,853,960 um2, setup +0.1059 ns and hold
+0.0605 ns. The bench workload is the regenerated one of flow_17a's record (18,756 cycles), so
the power does not compare directly with eco_layout_16c's 58.736 mW.

The release run on 0d3b5a5 (runs/signoff_17a.rst) then ended in ``SIGNOFF PASS ces_eco: 33
passed; not applicable: levels``, with ``frozen`` and ``faults`` among the passed checks.
