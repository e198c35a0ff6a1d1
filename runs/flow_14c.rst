ECO stage timed from placement and calibrated to extraction (flow_14c)
=====================================================================

flow_14c is flow_14a's routed database (RTL a6f3a38, same synthesis, placement, tree and
detailed route) with a new ECO stage, then the final stage and GDS. The ECO ran at commit
a6255ec. Rounds 1 and 2 ran first at c3212ea, whose first two rounds do the same, and their
databases were kept.

Cause
-----

flow_14a and flow_14b ended at -1.27 and -1.23 ns on four clones of one clock gate. The ECO
had put a ``sg13g2_buf_1`` on their enable net. The ECO read ``read_spef`` and nothing else,
so repair timed every net that it created with no wire at all (EST-0027, wire-load models)::

    flow_14b, round 2 log:
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    repair_timing final WNS +0.005 ns   (routed: -1.227 ns)
    load_slew58440/X (sg13g2_buf_1)   0.275 pF   1.734 ns   -> _87464_/GATE

A second round could not catch it, because it rebuffered the same net and again timed the new
pieces with no wire. The same blind spot left six SRAM data inputs over the macro's slew limit.
Repair runs to the flow's 0.8 ns limit and so left those pins alone.

Fix
---

* Every net is first estimated from placement and then annotated with the round's
  extraction. Repair then re-estimates from placement each net that it creates or touches,
  and leaves the routed nets as extracted. The fillers must be removed, and incremental
  global routing opened, before the estimate. Either step afterwards stops on EST-0104
  (inconsistent parasitics state). The unbuffering move stopped on GRT-0703 with incremental
  routing open, so setup repair uses sizing, pin swaps and buffering only.
* An SRAM input over 0.45 ns of slew at the slow corner gets a ``sg13g2_buf_4`` just outside
  the pin halo, as each DOUT pin got at the tree stage.
* Three rounds, each timed routed by the next. The last one repairs setup to a 0.2 ns margin.
* In the last round the estimate's signal wire capacitance is scaled to the extraction (1.3
  at slow, 1.04 at fast). The measurement and the reason are below.

On flow_14b's first-round database the placement estimate alone moved the gate enable from
+0.005 to -0.084 ns before setup repair (a trial in a scratch folder, not kept). Repair then
fixed it with a ``sg13g2_buf_8`` on the 0.195 pF wire.

Rounds
------

The flow's own extraction at sign-off's corners is used throughout (runs/correlation_13b.rst).

.. list-table::
   :header-rows: 1

   * - round
     - input, routed (WNS / TNS / hold ns)
     - repair's estimate after repair
     - nets changed (wires removed)
     - SRAM inputs given a driver
   * - 1
     - -1.014 / -265.8 / +0.033 (detailed route)
     - -0.015 ns, 1 endpoint short of the 0.05 ns margin
     - 1,034 (842)
     - 102
   * - 2
     - -0.274 / -11.454 / +0.048
     - +0.051 ns
     - 178 (161)
     - 10
   * - 3, first try (0.2 ns margin, plain estimate)
     - -0.118 / -0.773 / +0.050
     - +0.165 ns
     - 243 (229)
     - 2
   * - 3 (0.2 ns margin, calibrated estimate)
     - -0.118 / -0.773 / +0.050
     - +0.128 ns
     - 333 (291)
     - 12

The first try at round 3 routed to -0.108 ns on 10 endpoints, although repair had read its
worst endpoint, ``playout.valid_q[104]``, at +0.165 ns. We loaded its input again and
reported that path before and after repair. No cell on the path had been changed, but the
nets next to resized loads had been estimated again and had lost weight::

    net driver        extracted   after repair (estimate)
    _50748_/Y         0.019 pF    0.014 pF
    _50749_/Y         0.037 pF    0.029 pF
    place38234/X      0.098 pF    0.083 pF
    path slack        -0.118 ns   +0.165 ns

On 2,148 nets of the same database (every 40th signal net with two or more pins), the
extracted wire capacitance at the slow corner was 1.32 times the placement estimate in all,
and 1.17 to 1.47 times by net size. This covers sign-off's 1.12 and the route's detours and
coupling. The last round now scales the estimate's signal wire capacitance by 1.3 at slow and
1.04 at fast (1.3 x 0.88 / 1.12). Rounds 1 and 2 ran before this was measured, and they keep
the plain estimate so that the run rebuilds as it ran.

Final figures
-------------

From the final stage (sign-off corners, flow's extraction)::

    worst slack max 0.122
    worst slack min 0.050
    tns max 0.000
    integrator loop +1.009 ns
    max slew, max capacitance: no violations
    max fanout: fanout58666/X 9 (an antenna diode counted as a load)

.. list-table::
   :header-rows: 1

   * - figure
     - flow_14a (one round)
     - flow_14b (two rounds)
     - flow_14c
   * - setup WNS / TNS at slow
     - -1.274 / -15.234 ns
     - -1.227 / -7.053 ns
     - +0.122 / 0 ns
   * - hold
     - +0.048 ns
     - +0.053 ns
     - +0.050 ns
   * - integrator loop
     - +1.029 ns
     - +1.029 ns
     - +1.009 ns
   * - SRAM input slew over 0.595 ns
     - 6 pins
     - 6 pins
     - none
   * - capacitance over 300 fF
     - 2 pins
     - none
     - none

A partial sign-off run on flow_14c after round 2 (``--only slack,electrical,antenna,clocks``)
passed antenna, clocks (16 of 16 items) and every electrical item. The rest of the sign-off
figures are in runs/signoff_14c.rst.

Weaknesses
----------

* The calibration is one figure for all nets and was measured on this run only. A later run
  should measure it again, for example in each round from its own extraction.
* Rounds 1 and 2 keep the plain estimate, and a clean rebuild reproduces them only at four
  threads and eight for routing, as the settings pin them.
* Against the flow's own 0.8 ns repair limit, 66 pins read up to 1.33 ns of slew at round
  3's input (``_84782_/A`` worst). Each round's repair mends about 30 such nets in its
  estimate, and the route brings some back. They are within Liberty's limits and pass
  sign-off's electrical check. The final database was not measured against 0.8 ns.
