ECO revision in its netlist form on flow_16b (eco_layout_16c)
=============================================================

The anti-windup ECO (``lops_hold``, GAINS bit 16) was laid out again by ``make eco-layout`` at
7023987 on flow_16b's final database, release 1.1's base (runs/flow_16.rst). The base
database was only read. Release 1.0's ECO, and both layouts of eco_layout_16b, missed or
barely met setup on the integrator for one reason: the patch clears the integrator step at
the adder input, so the ECO netlist rebuilt the whole 32-bit adder and its limits, and the
layout stage placed those 564 cells by relaxation and repaired them on estimates. The base
had closed the same loop at +1.580 ns, and eco_layout_16b ended at -0.464 ns.

Cause and fix
-------------

The hold is now synthesized from a second form of the patched RTL
(``eco/anti_windup_select.patch``), in which the hold selects the old integrator value
behind the adder and its limits. With a zero step the adder gives the old value and neither
limit flag can rise, so both forms have the same next state in every cycle. The patched RTL
of record, its bench and its planted faults are unchanged, and sign-off's ``rtl`` check
compares the final netlist with that RTL. A proof of ``ces_pi`` alone in both forms
(Yosys ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct``, registers paired by
name) passed, and failed as expected on a copy whose select took the sum without its limits.

``eco/layout.py`` now ends a new cone at any signal whose function, on every pattern of
every bias, equals a net of the old cones, and takes it from that net, whose logic the sweep
then keeps. The limited sum ``integ_next`` is kept as a net in the netlist form, so each
integrator bit's cone ends there. The cell that drives a changed register's data pin is
placed beside that register before the others relax around it. On a trial of the stage
(``--trial``) without that step, the 32 selects sat at the mean of their shared hold net and
repair put two wire buffers in front of each data pin, 0.38 ns, and the loop read +0.529 ns
at placement against +0.977 ns with it.

The stage also runs with a fixed string hash (``PYTHONHASHSEED=0`` from ``mk/eco.mk``) and
relaxes its cells in sorted order, which eco_layout_16b listed as the suspected cause of a
second build differing.

Layout stage
------------

From its log::

    eco: 33 registers with a new next state, 1 added, 0 removed
    eco: the new cones hold 134 cells fed by 176 signals, 89 of them base nets of the same function
    eco: 60 cells swept from the old cones
    eco: 95 sources further than 600 um from the registers they feed
    eco: cfg.cfg_lops_hold$_DFF_PN0_ on clock leaf clknet_1_0__leaf_clock_gate_clone_119_net
         (1 loads before), scan chain 1 between pi.integ_adder.b[1] and cfg.cfg_ki[0]
    eco: 97 base signals taken through a buffer beside their source
    eco: 232 cells added, 0 connections to nets without a spare load
    eco: after the patch every register and output agrees with build/eco/flow/synth/ces.v
    eco: integrator loop -0.604 ns with placement parasitics, before repair
    eco: integrator loop 0.977 ns with placement parasitics, after repair round 1
    eco: integrator loop 0.977 ns with placement parasitics, after repair round 2
    eco: integrator loop 2.886 ns with global-route parasitics, after repair
    eco: 223 buffers added on the new nets in all
    eco: 346 base cells moved (0.369% of 93818), 0 resized
    eco: 1416 nets to route again, global route overflow 0
    eco: 0 router violations
    eco: 1 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Of the 134 new cells, 83 feed the integrator (32 selects of a ``sg13g2_nand2_1`` and a
``sg13g2_o21ai_1`` each, and the hold term) and 51 the read-back bit 16, whose OR tree the
netlist form maps differently from the base. Of the 97 taps, 12 take the LOPS flags and 85
the config registers of that read-back bit.

Repair round and final stage
----------------------------

Extracted before the repair round, the ECO already met setup and hold over the three corners
(``repair/before.rpt``: worst setup +0.093 ns, TNS 0, hold +0.057 ns). It read 47 slew
violations, the worst 1.18 ns against the 0.80 ns limit, on config register nets that the
stage had routed again. The three that we looked at (``cfg.cfg_tmpl_len[65]``,
``cfg.cfg_tx_len[73]``, ``cfg.exec_write[2]``) carry no new cell or tap, and the cause was
not traced further. From the round's log::

    eco: 0 clock leaves over 180.0 ps, 0 groups buffered
    eco: 1 SRAM inputs over 450.0 ps given a driver
    repair_design: 47 slew and 3 fanout violations, 24 resized, 5 buffers in 50 nets
    repair_timing: 7 endpoints inside the 0.2 ns margin, 6 buffers, 4 resized, 8 pin swaps
    eco: 0 delay cells on scan data inputs
    eco: 91 nets changed, 79 routed wires removed

The unchain stage found no chain (``eco: 0 chains of 3 or more rebuffer cells``), so the
second repair round did not run, and the antenna split found no gate input over the rule.
The final stage reads::

    worst slack max 0.114
    worst slack min 0.042
    wire_scale: signal slow scaled ratio 1.015, bound 0.1 ok
    wire_scale: clock slow scaled ratio 1.041, bound 0.1 ok

with no slew, capacitance or fanout violator. The integrator loop reads +0.934 ns at slow
(``final/integrator_loop.rpt``, ``pi.p2_bypass[0]`` to ``pi.freq_integ[0]``), so the ECO
takes 0.646 ns of the base's +1.580 ns, against 0.827 ns in release 1.0.
``make eco-check-scan`` passes, with chain 1 at 2,339 registers (2,339 shifted, 256 bits
checked, 0 mismatches).

Rebuild from an empty folder
----------------------------

A second build at 7023987 in a folder that began empty in a clean checkout, on a base that
make had rebuilt there bit for bit equal to flow_16b, gave the same ECO netlist, and its
layout, repair, unchain, split and final databases, final netlist and DEF are equal byte for
byte to this build's. Its SPEF files differ only in their ``*DATE`` line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, three corners unless named)
     - release 1.0 ECO (eco_layout_14c)
     - chains cut (eco_layout_16b)
     - netlist form (eco_layout_16c)
   * - new cone cells / swept base cells
     - 581 / 570
     - 564 / 563
     - 134 / 60
   * - buffers added by the layout stage, taps
     - 280, 105
     - 502, 118
     - 223, 97
   * - base cells moved by the layout stage
     - 454 (0.479%)
     - 526 (0.561%)
     - 346 (0.369%)
   * - nets routed again by the layout stage / repair rounds
     - 2,195 / 175
     - 2,507 / 268 and 105
     - 1,416 / 91
   * - setup WNS / TNS
     - +0.095 / 0 ns
     - -0.464 / -12.131 ns
     - +0.114 / 0 ns
   * - hold
     - +0.051 ns
     - +0.044 ns
     - +0.042 ns
   * - integrator loop at slow (base)
     - +0.182 ns (+1.009 ns)
     - -0.464 ns (+1.580 ns)
     - +0.934 ns (+1.580 ns)
   * - wire-scale drift, signal / clock at slow
     - n/a
     - 1.019 / 1.042
     - 1.015 / 1.041

The picture is the final database of this layout.

.. image:: eco_layout_16c/block.png
   :width: 100%

Sign-off
--------

A whole sign-off run on this layout (``signoff run signoff/ces_eco.toml -j 6``, in a checkout
at 7023987) ended in::

    SIGNOFF FAIL ces_eco (not signed off): 29 passed; failed: slack, rebuilt, goals; open: record; not applicable: levels

``drc`` (with the extra rules), ``lvs``, ``rtl`` (by proof, with no note of random runs),
``equiv``, ``frozen``, ``gatesim``, ``mutants``, ``faults`` (5 of 5), ``ir``, ``routing`` and
``power`` passed. The three failures are not in the design:

* ``slack`` and ``goals`` failed only on the pending rows ``ces_eco:slack`` and
  ``ces_eco:goals:power_mw``, under which nothing failed any more. c270473 removed both.
* ``rebuilt`` failed since the ECO revision's hand-off views had not been built when the run
  began. ``make handoff-views HANDOFF_REVISIONS=eco`` built them after it, with the plain
  SDC agreeing port by port at every corner and the pin order check passing, but they were
  not committed.

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - eco_layout_16c
   * - ``core_clk`` setup slack, worst corner
     - +0.1135 ns
   * - hold slack, worst corner
     - +0.0421 ns
   * - power (typical corner, bench workload)
     - 58.736 mW (base flow_16b: 58.638 mW, goal 75.8 mW)
   * - cell area
     - 1,858,400 um2 (limit 1,989,495 um2)
   * - synthesized cells
     - 62,390
   * - excepted endpoints
     - 33,022 (release 1.0: 33,020)

The database, report and views of this run were in a build folder that has not survived, so
a later ECO revision is signed off from a layout of its own.

Weaknesses
----------

* The read-back bit's OR tree is mapped differently in the netlist form, so its 51 cells
  and 85 taps are new although the change adds one term to it. A kept net at the old tree's
  output would end that cone too; it was not tried, since the read-back path has slack.
* The match of a new signal with a base net rests on random patterns. A wrong match would
  pass the stage's own check and be caught only by sign-off's ``equiv`` and ``rtl``.
* The loop's figure with global-route parasitics (+2.886 ns) is 1.9 ns above the placed and
  the extracted figures. Its path was not read.
