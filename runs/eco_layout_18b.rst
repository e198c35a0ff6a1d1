ECO revision of release 1.2 on flow_18b (eco_layout_18b)
=========================================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out by ``make eco-layout`` at
881c1d1 on flow_18b's final database (runs/flow_18b.rst), in the same build folder. The
stage, its settings and the netlist form (``eco/anti_windup_select.patch``) are those of
eco_layout_17a. The two patches apply to the mended packetizer RTL unchanged. The run took
about 3 h 30 min at 4 threads. The layout stage's detailed route took 1 h 59 min, including
one iteration of about 32 minutes on a single busy thread at 64 violations.

.. image:: eco_layout_18b/block.png
   :width: 100%

Layout stage
------------

From its log::

    eco: 33 registers with a new next state, 1 added, 0 removed
    eco: the new cones hold 134 cells fed by 175 signals, 89 of them base nets of the same function
    eco: 60 cells swept from the old cones
    eco: cfg.cfg_lops_hold$_DFF_PN0_ on clock leaf clknet_1_0__leaf__40722_ (3 loads before),
         scan chain 1 between cfg.cfg_ki\[2\]$_DFF_PN0_ and cfg.cfg_kp\[1\]$_DFF_PN0_
    eco: 229 cells added, 0 connections to nets without a spare load
    eco: after the patch every register and output agrees with build/eco/flow/synth/ces.v
    eco: integrator loop 1.465 ns with global-route parasitics, after repair
    eco: 327 base cells moved (0.350% of 93305), 0 resized
    eco: 1364 nets to route again, global route overflow 0
    eco: 0 router violations
    eco: 1 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

The layout stage's figures are the same as those of the ECO layout of flow_18a
(runs/flow_18b.rst). The retap stage touched only two SRAM taps, far from the new cones. The
repair round (``flow/eco.tcl`` round 3 with no loop margin) read setup +0.116 ns and hold
+0.067 ns before it started. It gave 7 SRAM inputs a driver and changed 69 nets. The unchain
stage cut two chains of rebuffer cells (9 cells, 7 removed). The second repair round then
changed 2 nets, and the antenna split found no gate input over the rule.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - eco_layout_17a on flow_17a
     - eco_layout_18b on flow_18b
   * - new cone cells, base nets taken by function, cells swept
     - 112, 91, 43
     - 134, 89, 60
   * - base cells moved
     - 263 (0.281%)
     - 327 (0.350%)
   * - nets routed again by the layout stage
     - 1,142
     - 1,364
   * - final stage setup / hold over the three corners
     - +0.106 / +0.060 ns
     - +0.207 / +0.067 ns
   * - integrator loop in the final stage (slow)
     - +0.924 ns
     - +1.011 ns
   * - wire scale drift (signal / clock, slow)
     - see runs/eco_layout_17a.rst
     - 1.013 / 1.029

Project checks
--------------

``make check-clocks CLOCKS_DB=build/eco/flow/final/ces.odb`` passes on the ECO revision's final
database with sign-off's extraction. The ECO keeps the base's clock tree and taps::

    slow   core_clk      16736      2.709      3.029      3.347     0.638
    fast   core_clk      16736      1.139      1.285      1.479     0.340
    SRAM offsets 0.835 to 1.036 ns at slow, 0.288 to 0.436 ns at fast
    check_clocks: PASS

``make eco-check-scan`` traces the scan chains of the final netlist, through the chain that the
new register lengthens, and shifts through each with no mismatch (``SCAN PASS``).

Record run
----------

``signoff run signoff/ces_eco.toml --only bench,size,placement,routing,power,constrained,exceptions,slack
--record -j 4 --out build/signoff/ces_eco_record_18b`` passed its eight checks and wrote the
ECO revision's figures to runs/signoff.csv::

    figures: ... synth_cells=62326 ... cell_area_um2=1.8724e+06 wire_length_um=9.9963e+06
      power_mw=55.894 setup_slack_ns=0.20688 hold_slack_ns=0.066612

``make handoff-views HANDOFF_REVISIONS=eco`` built the ECO revision's views, which are
committed under ``handoff/eco``, and its pin table check passes.
