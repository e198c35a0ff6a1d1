ECO revision on flow_20a (eco_layout_20a)
=========================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out by ``make eco-layout`` at
1f833f8 on flow_20a's final database (runs/flow_20a.rst), in the same build folder. The stages,
settings and netlist form are those of eco_layout_18b, except that the layout stage's detailed
route now runs at 12 threads (``eco_route_threads``), and flow_20a's SRAM pin diodes come with
the base database. The run took 1 h 22 min (eco_layout_18b: about 3 h 30 min at 4 threads).

.. image:: eco_layout_20a/block.png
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
    eco: integrator loop 1.544 ns with global-route parasitics, after repair
    eco: 315 base cells moved (0.325% of 96845), 0 resized
    eco: 1341 nets to route again, global route overflow 0
    eco: 0 router violations
    eco: 2 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

The new cones and the cells swept are those of eco_layout_18b. The repair round gave 4 SRAM
inputs a driver and changed 57 nets. The unchain stage cut two chains of rebuffer cells (9
cells, 7 removed), the second repair round changed 4 nets, and the antenna split found no gate
input over the rule. The diode pass then found 41 pins without a diode on nets that the ECO
had made or moved and routed them again::

    diodes: 10 SRAMs, 2710 inputs and 608 gates driven by their outputs, 41 without a diode
    diodes: 41 diodes placed on 41 nets
    diodes: 0 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - eco_layout_18b on flow_18b
     - eco_layout_20a on flow_20a
   * - base cells moved
     - 327 (0.350%)
     - 315 (0.325%)
   * - nets routed again by the layout stage
     - 1,364
     - 1,341
   * - final stage setup / hold over the three corners
     - +0.207 / +0.067 ns
     - +0.202 / +0.052 ns
   * - integrator loop in the final stage (slow)
     - +1.011 ns
     - +1.028 ns
   * - wire scale drift (signal / clock, slow)
     - 1.013 / 1.029
     - 1.016 / 1.033

The flow's final report lists two drivers over the fanout limit of 8 when diodes are counted
(``fanout53260/X`` at 12, ``fanout53255/X`` at 9), and no slew or capacitance violation.

Project checks
--------------

``make check-clocks CLOCKS_DB=build/eco/flow/final/ces.odb`` passes on the final database::

    slow   core_clk      16736      2.944      3.266      3.561     0.617
    fast   core_clk      16736      1.270      1.413      1.603     0.333
    SRAM offsets 0.877 to 1.019 ns at slow, 0.316 to 0.438 ns at fast
    check_clocks: PASS

``make eco-check-scan`` traces the scan chains of the final netlist, through the chain that the
new register lengthens, and shifts through each with no mismatch (``SCAN PASS``).

Sign-off
--------

``signoff run signoff/ces_eco.toml --only bench,size,placement,routing,power,constrained,exceptions,slack
--record -j 4 --out build/signoff/ces_eco_record_20a`` passed its eight checks and wrote the
figures of runs/signoff.csv (setup +0.20195 ns, hold +0.052099 ns). ``make antenna-strict`` on
the final GDS passed (highest ratio 201.59, 0 items over 220). The release run then failed on
its parasitics check, at one SRAM output net (runs/signoff_20a.rst), so eco_layout_20a is not
released.
