ECO revision laid out on flow_14c (eco_layout_14c)
==================================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out by ``eco/layout.py`` at
57f4238 on flow_14c's routed and signed-off final database. The base database was only read.
Two more stages followed, one round of the base flow's ECO stage and the final views. The
prototype on flow_14b is in runs/eco_layout_14b.rst.

Layout stage
------------

From its log::

    eco: 33 registers with a new next state, 1 added, 0 removed
    eco: the new cones hold 581 cells fed by 228 signals
    eco: 570 cells swept from the old cones
    eco: cfg.cfg_lops_hold$_DFF_PN0_ on clock leaf clknet_1_0__leaf_clock_gate_clone_40_net
         (2 loads before), scan chain 1 between pi.freq_fnom[29] and cfg.cfg_ki[4]
    eco: 105 base signals taken through a buffer beside their source
    eco: 687 cells added, 0 connections to nets without a spare load
    eco: after the patch every register and output agrees with build/eco/flow/synth/ces.v
    eco: integrator loop -3.163 ns with placement parasitics, before repair
    eco: integrator loop 0.443 ns with global-route parasitics, after repair
    eco: 280 buffers added on the new nets in all
    eco: 454 base cells moved (0.479% of 94819), 0 resized
    eco: 2195 nets to route again, global route overflow 0
    eco: 0 router violations
    eco: 3 rounds of antenna repair, 1 nets with antenna violations, 0 router violations

The patch changes the next state of ``pi.freq_integ[31:0]`` and ``cfg.read_stage[16]`` and adds
one register. The stage replaces the whole fan-in cones of those registers with the
resynthesized ones, so 581 cells come in and 570 go out for the requirements' "about 60 gates
and one flop". The net change is 11 logic cells, 105 taps, 280 buffers and one register.

Extracted at sign-off's corners, the layout stage's result missed setup on three integrator
endpoints. Its repair had read the loop at +0.443 ns on global-route parasitics::

    pi.freq_integ[30]$_DFF_PN0_/D   -0.038 ns
    pi.freq_integ[28]$_DFF_PN0_/D   -0.018 ns
    pi.freq_integ[7]$_DFF_PN0_/D    -0.004 ns
    hold +0.049 ns, one antenna net left

Repair round
------------

The base flow's ECO stage therefore runs once more on the routed ECO (``mk/eco.mk``, commit
7777ebb). It uses its last-round settings, a 0.2 ns setup margin and a placement estimate
scaled to the extraction. From its log::

    eco: 6 SRAM inputs over 450.0 ps given a driver
    repair_design: 14 resized, 5 buffers in 33 nets
    repair_timing: 29 resized, 6 buffers, 11 pin swaps, estimate +0.140 ns
    eco: 1 delay cells on scan data inputs
    eco: 175 nets changed, 157 routed wires removed
    legalisation: max displacement 35.2 um

The round resized 43 cells, base cells among them. The layout stage's 2% rule counts the
cells that legalisation moves, and this round moved none of the cells it left unchanged.

Antenna split
-------------

The release run on that database failed only on ``cfg.cfg_tx_seq[38]`` (Metal2 at
``_81851_/A``, ratio 231.62 against 200, runs/signoff_eco_14c.rst). That base net lost its
wire when a neighbour moved for the new cones, and six rounds of diodes did not lower the
ratio. A gate input still over the rule now gets a ``sg13g2_buf_4`` beside it, whose larger
input takes the long wire, and the two nets are routed again (``eco/antenna_split.tcl``,
commit 2e6a31e). A trial on the repaired database in a scratch folder routed with no
violation. The stage then ran on the same database::

    eco: 1 gate inputs over the antenna rule
    eco: 1 buffers at antenna pins, 0 nets with antenna violations, 0 router violations

The final figures did not move (setup +0.095 ns, hold +0.051 ns, integrator +0.182 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, sign-off corners)
     - flow_14c (base)
     - ECO, layout stage
     - ECO, after the repair round
   * - setup WNS / TNS at slow
     - +0.122 / 0 ns
     - -0.038 / -0.060 ns
     - +0.095 / 0 ns
   * - hold
     - +0.050 ns
     - +0.049 ns
     - +0.051 ns
   * - integrator loop
     - +1.009 ns
     - -0.038 ns
     - +0.182 ns
   * - placed cells (sign-off placement check)
     - 94,819
     - n/a
     - 95,294
   * - power (sign-off, typical, bench workload)
     - 84.21 mW
     - n/a
     - 84.33 mW

The integrator loop keeps +0.182 ns of the base's +1.009 ns. The anti-windup logic costs
0.83 ns of the loop.

Checks
------

* ``make eco-check-scan`` passes. Chain 1 holds 2,338 registers (base 2,337), and 256 bits
  shift through every chain with no mismatch.
* A ``--record`` run of ``signoff/ces_eco.toml`` (placement, routing, slack, power,
  exceptions, constrained, size, bench) passed every item and wrote the ECO revision's rows
  of runs/signoff.csv (setup +0.095 ns, 62,697 synthesized cells).
* The release run is in runs/signoff_eco_14c.rst.

.. image:: eco_layout_14c/block.png
   :width: 100%

Weaknesses
----------

* The layout stage's own repair still reads the new nets 0.3 to 0.5 ns optimistic, and a
  round of the base ECO stage has to follow. The stage does not scale its estimate yet.
* The repair round, the antenna split, the final stage and the GDS ran by hand with the same commands as the
  ``mk/eco.mk`` recipes, because
  the merge of the ECO stage changed the base flow's synthesis stamp and a make from this
  build folder would have rerun the base flow. A clean checkout runs the recipe.
