ECO revision laid out on flow_14b (eco_layout_14b)
==================================================

The anti-windup ECO was laid out by ``eco/layout.py`` on flow_14b's routed final database,
with the patched RTL synthesized by the flow's own script::

    make eco-layout ECO_BASE=<flow_14b>/flow/final/ces.odb

The base database was read and never written. The stage found the registers that the patch
changes and copied their cones:

* 16,423 registers synthesized against 16,422 in the base, 32 of them paired by next state
  because synthesis named them differently.
* 33 registers with a new next state (``pi.freq_integ[31:0]`` and ``cfg.read_stage[16]``)
  and one added (``cfg.cfg_lops_hold``). The new cones hold 581 cells fed by 228 signals,
  and 570 cells of the old cones were swept.
* ``cfg.cfg_lops_hold`` joined ``clknet_1_0__leaf_clock_gate_clone_40_net``, a leaf of the
  ``GAINS`` gate with 2 loads before the ECO, and scan chain 1 between
  ``pi.freq_fnom[29]`` and ``cfg.cfg_ki[4]``.
* After the patch every register and output of the database agreed with the resynthesized
  netlist under the stage's random simulation.

First attempts
--------------

The first run stopped on a ``NameError`` after the move count (a name that only the
legalization function knew). With that fixed, the stage closed the integrator loop at
-1.885 ns with placement parasitics, so that run was stopped before routing finished. Its
path ran through a ``sg13g2_nand4_1`` with 1.77 ns of slew and a chain of sixteen
``sg13g2_buf_1`` that repair had strung and legalization had spread. Two causes showed in
its log:

* ``repair_design`` had stopped on its first net (RSZ-3006, a load pin under dont_touch) and
  the script went on, because the Python binding only logs a Tcl error. No new net was
  buffered for slew or fanout.
* With every base cell locked, the legaliser carried the repair's buffers up to 120 um from
  where repair had timed them, and each round lost about 0.4 ns of the loop.

A second run fed far signals through taps (below) but still placed the new cells between
their sources and registers, and read -0.918 ns placed and -2.655 ns extracted::

    cfg.pl_lops[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)       3.463
    eco_tap_50/X (sg13g2_buf_4)          0.222 pF         3.780
    eco_76925_/Y (sg13g2_nand2_2)        0.221 pF  1.148  6.293
    eco_76926_/Y (sg13g2_o21ai_1)                  0.759  7.389

The LOPS flags lie about 2.3 mm east of ``pi.freq_integ``, across an SRAM strip, and the new
select gates sat halfway on long wires both ways. The select net above was estimated at
78 fF and extracted at 221 fF, because no signal crosses a strip below Metal5 and the
placement estimate does not see the detour.

Fixes
-----

* A base signal whose new loads lie over 300 um from its source, or would take its net over
  8 loads, is fed through a ``sg13g2_buf_4`` beside the source (105 taps). The base net
  gains one short branch, and every changed net that still reaches a held cell is held, so
  repair only works on nets that it may buffer.
* Sources over 600 um from every changed register that they feed (100 signals) do not pull
  the new cells, which now stay beside the PI engine.
* Base logic cells within 10 um of a new cell may move in legalization. Registers and
  clock-tree cells stay locked.
* Tcl errors reach the script, and a repair that stops is noted in the summary.
* A last repair round runs on the incremental global route, since the placement estimate
  misses the detours around the SRAM strips.

Result
------

The stage's summary of the final run::

    integrator loop -3.163 ns with placement parasitics, before repair
    integrator loop 0.394 ns with placement parasitics, after repair round 1
    integrator loop 0.477 ns with placement parasitics, after repair round 2
    integrator loop 0.518 ns with placement parasitics, after sizing
    integrator loop 0.292 ns with global-route parasitics, before repair
    integrator loop 0.319 ns with global-route parasitics, after repair
    262 buffers added on the new nets in all
    427 base cells moved (0.451% of 94661), 0 resized
    2116 nets to route again, global route overflow 0
    0 router violations

.. list-table::
   :header-rows: 1

   * - figure
     - flow_14b (base)
     - second run
     - third run (no global-route round)
     - final run
   * - cells added (cone and register, taps, repair buffers)
     - n/a
     - 582, 119, 200
     - 582, 103, 249
     - 582, 105, 262
   * - cells swept
     - n/a
     - 570
     - 570
     - 570
   * - base cells moved / resized
     - n/a
     - 0 / 0
     - 404 / 0
     - 427 / 0
   * - nets routed again
     - n/a
     - 1,227
     - 2,049
     - 2,116
   * - integrator loop, placement estimate (ns)
     - n/a
     - -0.918
     - +0.445
     - +0.518
   * - integrator loop, extracted at slow (ns)
     - +1.029
     - -2.655
     - -0.324
     - +0.005

The third run also left ``pi.p2_bypass[2]`` and ``[3]`` driving
17 loads each, because all new loads of a signal went to one net. The crowding rule for taps
came from that.

The final run's extraction at sign-off's corners (flow's final stage) gives::

    integrator_loop.rpt
    Startpoint: cfg.pl_lops[4]$_DFFE_PN0P_
    Endpoint: pi.freq_integ[30]$_DFF_PN0_
                                         0.005   slack (MET)
    summary.rpt
    wns max -1.275
    worst slack min 0.052
    setup_endpoints.rpt
    _87464_/GATE (sg13g2_slgcp_1)          10.221   11.495   -1.275 (VIOLATED)

The worst endpoint is the base's clock-gate enable (flow_14b: -1.227 ns), and no integrator
endpoint is among the 50 worst. The loop keeps only 5 ps of its 1.029 ns: the placement
estimate read +0.518 ns and the global route +0.319 ns, so both were optimistic by 0.3 to
0.5 ns on the new nets, and the 0.5 ns setup margin of the repair was used up. The flow's
own ECO stage found the same gap and scales the estimated wire capacitance by 1.3 at the
slow corner. The ECO stage does not do that yet.

Sign-off and own checks
-----------------------

``make eco-check-scan`` passes: chain 1 is 2,338 registers long (2,337 in flow_14b), and
256 bits shift through every chain with no mismatch.

``signoff run signoff/ces_eco.toml --only equiv,frozen,structure,slack,electrical,antenna,clocks``
with ``-D base=`` naming flow_14b's final database ended in SIGNOFF FAIL, since the pending
rows for the ECO revision were written after it (hold +0.052 ns):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - equiv (against the resynthesized patched RTL)
     - pass
     - 6 of 6, functional mode
   * - frozen (ports, pins, pin order, outline, clock tree)
     - pass
     - 6 of 6, the clock tree with the one listed new sink
   * - structure
     - pass
     - 6 of 6
   * - slack
     - fail
     - setup -1.2746 ns on ``_87464_/GATE``, 61 of 35,119 endpoints, 7.741 ns (flow_14b: 53)
   * - electrical
     - fail
     - 7 SRAM data-input slews, worst 0.706 ns against 0.595 ns (flow_14b had six)
   * - antenna
     - fail
     - ``cfg.cfg_tx_seq[38]`` on Metal2, ratio 234.30 against 200
   * - clocks
     - pass
     - 16 of 16

The antenna net is a base net that lost its wire because a cell beside a new one moved, and
three rounds of diodes left it at 234. The extra failing endpoints (61 against 53) are paths
of the base near moved cells. ``rtl`` and ``routing`` were started in a run of their own
and had not finished when this record was written. DRC, LVS, power and IR drop were not run
on the ECO revision.

Layout
------

The ECO revision's final database by unit (``picture_block``, run directly on
``build/eco/flow/final/ces.odb``; the congestion picture of ``make pictures`` needs a
global-route database that the ECO stage does not write):

.. image:: eco_layout_14b/block.png
   :width: 100%
