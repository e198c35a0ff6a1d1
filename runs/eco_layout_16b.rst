ECO revision laid out on flow_16b (eco_layout_16b)
==================================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out by ``make eco-layout`` on
flow_16b's final database, release 1.1's base (runs/flow_16.rst). The base database was only
read. The stages are those of release 1.0 (runs/eco_layout_14c.rst) with two more, one that
cuts the chains of rebuffer cells that the layout stage's own repair left on the integrator's
carry paths and a second repair round after it. The ECO revision still misses setup by
0.464 ns, so it is not signed off on release 1.1.

Layout stage
------------

From its log::

    eco: 33 registers with a new next state, 1 added, 0 removed
    eco: the new cones hold 564 cells fed by 228 signals
    eco: 563 cells swept from the old cones
    eco: 112 sources further than 600 um from the registers they feed
    eco: cfg.cfg_lops_hold$_DFF_PN0_ on clock leaf clknet_1_0__leaf_clock_gate_clone_119_net
         (1 loads before), scan chain 1 between pi.integ_adder.b[1] and cfg.cfg_ki[0]
    eco: 118 base signals taken through a buffer beside their source
    eco: 683 cells added, 0 connections to nets without a spare load
    eco: after the patch every register and output agrees with build/eco/flow/synth/ces.v
    eco: integrator loop -3.906 ns with placement parasitics, before repair
    eco: integrator loop -0.279 ns with placement parasitics, after repair round 1
    eco: integrator loop -0.852 ns with placement parasitics, after repair round 2
    eco: integrator loop -0.688 ns with placement parasitics, after sizing
    eco: integrator loop -0.835 ns with global-route parasitics, before repair
    eco: integrator loop -0.474 ns with global-route parasitics, after repair
    eco: 502 buffers added on the new nets in all
    eco: 526 base cells moved (0.561% of 93818), 0 resized
    eco: 2507 nets to route again, global route overflow 0
    eco: 1 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Release 1.0's layout stage read the loop at +0.443 ns on global-route parasitics, and its
estimate was then 0.48 ns optimistic. The stage now carries the flow's wire scale, so its
figures are nearer the extraction, and it ended 0.474 ns short.

Repair round
------------

The base flow's ECO stage ran once on the routed ECO with its last-round settings. Extracted,
the integrator's 32 endpoints read -0.401 to -0.793 ns before it (``before.rpt``: worst
-0.793 ns, TNS -17.5 ns at slow). From its log::

    eco: 3 SRAM inputs over 450.0 ps given a driver
    repair_design: 59 slew and 8 fanout violations, 28 resized, 17 buffers in 67 nets
    repair_timing: 30 resized, 24 buffers, 40 pin swaps, -0.195 ns (0.2 ns margin), 33 endpoints left
    eco: 268 nets changed, 224 routed wires removed
    eco: global route overflow 0

Rebuffer chains
---------------

The worst path before the repair round, from ``cfg.pl_lops[9]`` to ``pi.freq_integ[17]``,
runs through 17 ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells named ``rebuffer*`` in series,
each driving one load, all within 35 um (1.8 ns). Every failing integrator endpoint passed
through such chains, from 0.78 ns of them (``pi.freq_integ[28]``) to 2.57 ns
(``pi.freq_integ[13]``). They come from the layout stage's second setup round, which made
the loop worse (-0.279 to -0.852 ns) while its worst endpoint stayed at -0.460 ns. None of
the chain cells is in the base database, whose highest rebuffer number is 53047. The
repair round resized around them and lengthened some of them.

First attempt: chains removed
-----------------------------

A chain drives no wire, so the first version of ``eco/unchain.tcl`` (a stage of its own
between the repair round and the antenna split, commit 3529cf6) removed every run of three or
more single-load rebuffer cells and moved the last cell's loads to the chain's input net.
``remove_buffers`` stopped on GRT-0703 with incremental global routing open, so the script
edits the connections itself. From its log::

    eco: 20 rebuffer cells in series from eco_net_75784_ to net53361
    eco: 19 rebuffer cells in series from eco_net_75819_ to net53394
    eco: 17 rebuffer cells in series from eco_net_75829_ to net53354
    eco: 15 rebuffer cells in series from eco_net_75723_ to net53380
    eco: 12 chains of 3 or more rebuffer cells, 101 cells
    eco: global route overflow 0
    eco: 0 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

The final stage on that database read -0.731 ns (TNS -20.6 ns) at slow, with a fanout of 9
on one net. The worst path, ``cfg.pl_lops[4]`` to ``pi.freq_integ[8]``, no longer held a
chain, but ``eco_75784_`` (``sg13g2_o21ai_1``) now drove the wire that the chain's last
buffer had driven, at 0.576 ns of slew and 0.574 ns of delay. The chains had also isolated
weak gates from long wires, and the first repair round had sized around them.

The repair round then ran once more on that database (``repair_2`` in ``mk/eco.mk``), with
the same settings. From its log::

    repair_design: 34 slew and 1 fanout violations, 3 resized, 1 buffer in 35 nets
    repair_timing: -0.731 ns before, 12 resized, 19 buffers, 19 pin swaps, +0.181 ns estimated
    eco: 104 nets changed, 84 routed wires removed
    eco: global route overflow 0

The final stage read -0.367 ns (TNS -8.97 ns), with all 32 integrator bits between -0.30 and
-0.37 ns and hold +0.044 ns. The round's own buffering had strung a new chain of four
``sg13g2_buf_1`` cells (``rebuffer53629`` to ``rebuffer53636``, 0.54 ns) behind
``eco_75846_``, where the first unchain stage had removed one of four. Its estimate had read
the loop 0.55 ns better than the extraction.

Second attempt: chains cut to their last cell
---------------------------------------------

``eco/unchain.tcl`` now keeps each chain's last cell, which goes on driving the chain's
wire, and removes the others, so that only the chain's input net is routed again. The second
repair round follows as before.

From its log::

    eco: 12 chains of 3 or more rebuffer cells, 101 cells, 89 removed
    eco: 12 chain inputs routed again
    eco: global route overflow 0
    eco: 0 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Extracted, that database read -0.562 ns (TNS -15.2 ns) before the second repair round,
against -0.731 ns with the chains removed whole. The second repair round estimated +0.180 ns
again (13 resized, 17 buffers, 19 pin swaps, 105 nets changed).

The final stage read -0.464 ns (TNS -12.131 ns) at slow, worse than the first attempt, with
hold +0.044 ns. Its worst path, ``cfg.pl_lops[3]`` to ``pi.freq_integ[8]``, holds no chain of
three. It launches at 3.20 ns behind a 0.71 ns balance cell (``sg13g2_dlygate4sd3_1``) of
the config tile, crosses from the config registers to the integrator through an ``eco_tap``
and four wire buffers (1.04 ns), and runs through 19 gates of the new cone and their
buffers. The repair rounds cannot shorten
that, so we stopped the attempts here rather than run a third round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, slow corner unless named)
     - release 1.0 ECO (eco_layout_14c)
     - chains removed, second repair round
     - chains cut, second repair round
   * - setup WNS / TNS
     - +0.095 / 0 ns
     - -0.367 / -8.966 ns
     - -0.464 / -12.131 ns
   * - hold, three corners
     - +0.051 ns
     - +0.044 ns
     - +0.044 ns
   * - integrator loop
     - +0.182 ns (base +1.009 ns)
     - -0.367 ns (base +1.580 ns)
     - -0.464 ns (base +1.580 ns)
   * - base cells moved by the layout stage
     - 454 (0.479%)
     - 526 (0.561%)
     - 526 (0.561%)
   * - wire-scale drift, signal / clock
     - n/a
     - 1.019 / 1.042
     - 1.019 / 1.042

The picture is the second layout's final database. The integrator (``pi``) sits on the
west edge in two pieces, above and below the row of ``jbuf.g_bank[3]``, while the config
registers that the anti-windup compare reads (``cfg.pl_lops``) lie in the config unit's
spread across the middle, which is where the 1.04 ns of wire buffers on the worst path come
from.

.. image:: eco_layout_16b/block.png
   :width: 100%

Not run
-------

* Sign-off, ``make eco-check-scan`` and the hand-off views were not run on either layout,
  since both miss setup. The ECO revision's power and record rows stay in signoff/pending.

Weaknesses
----------

* The layout stage's second setup round makes the loop worse and leaves the chains, and the
  unchain stage only mends that afterwards. Removing the chains inside the layout stage, or
  dropping its second round, changes the stage and needs its whole run again (about three
  hours); it was not tried.
* The second repair round's estimate read the loop 0.55 ns (first attempt) and 0.64 ns
  (second) better than the extraction, although the final stage's drift check reads the
  scaled estimate within 2% of extraction over the whole block. The round times the nets
  that it makes or changes from placement, so the gap is expected on those nets, but it has
  not been traced net by net. Release 1.0's layout stage showed 0.3 to 0.5 ns
  (runs/eco_layout_14c.rst), and the wire scale did not remove it.
* The layout stage does not rebuild exactly. A second build from an empty folder (base
  databases equal to flow_16b's bit for bit, same patched netlist) logged the same figures up
  to the sizing step, then 446 buffers on the new nets against 444, the loop at -0.621 ns
  against -0.474 ns with global-route parasitics after repair, and 486 base cells moved
  against 526. ``eco/layout.py`` iterates over Python sets of cell and net names, whose
  order changes with each process's string hashing, which is the suspected cause. It has
  not been traced.
* The new cone's worst path is long by placement: the config registers it reads are about
  1 ns of wire from the integrator. No attempt moved them or the cone.
* The repair round's setup margin (0.2 ns, flow/settings/eco.tcl) is shared with the base's
  third ECO round, so the ECO revision cannot widen it without a base stamp change that
  reruns the base's ECO rounds.
