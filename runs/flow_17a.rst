Base layout of the mended RTL (flow_17a)
========================================

flow_17a is ``make flow`` on d6db228, the first layout of the RTL with the four function mends
(the receive parser's withdrawn header check, the header check at ``N`` = 32, the payload
judged at its first word with the half freed by the read of its last word, and the response
order at the completion edges). The flow is the one of flow_16b except for the detailed
router's thread count, which went from 8 to 12 for the route and the ECO rounds. It ran in a
checkout of its own with its build folder under /var/cache, from an empty folder, alone on
the machine but for short bench and model runs.

.. image:: flow_17a/block.png
   :width: 100%

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_16b (RTL before the mends)
     - flow_17a
   * - synthesized cells without the SRAMs
     - 62,646
     - 62,646 (16,440 flip-flops)
   * - placement setup WNS (ideal clocks), utilization
     - n/a
     - -0.027 ns (SRAM read paths, met by the SRAM clock offset), 56%
   * - tree stage setup WNS / TNS, hold (slow, scaled estimate)
     - -0.556 / -0.608 ns, +0.091 ns
     - -0.155 / -0.291 ns, +0.076 ns
   * - integrator loop after the tree
     - +1.111 ns
     - +1.095 ns
   * - global route setup WNS / TNS before and after repair
     - n/a, -0.486 / -2.534 ns
     - -1.008 / -393.4 ns, -0.271 / -8.526 ns
   * - global route hold, overflow
     - +0.075 ns, 0
     - +0.091 ns, 0
   * - integrator loop at global route
     - +1.007 ns
     - +0.965 ns
   * - detailed route WNS / TNS before the ECO, hold (extracted)
     - -0.090 / -0.199 ns, +0.055 ns
     - -0.039 / -0.077 ns, +0.054 ns
   * - ECO rounds, nets changed
     - 556, 36, 65 (657)
     - 548, 55, 35 (638)
   * - final stage setup / hold over the three corners
     - +0.139 / +0.041 ns
     - +0.158 / +0.060 ns
   * - integrator loop in the final stage (slow)
     - +1.580 ns
     - +1.658 ns

The global-route figures read worse than flow_16b's before repair, with the worst endpoints
in the jitter buffer's slot-word logic behind the reorder stage's ``chk_path`` (about 7.5 ns
of logic from a gated tile). Repair at global route left -0.271 ns, and the detailed route
with extraction read -0.039 ns before the ECO, at ``clock_gate_clone_60/GATE`` and three
``pay_time`` bits between the packetizer's ready queue and the egress. The first ECO round
buffered 24 groups on 15 clock leaves over the 0.18 ns trigger and gave 87 SRAM inputs a
driver, and its repair resized 113 cells and inserted 63 buffers. Rounds 2 and 3 read
+0.093 ns before they started and changed 55 and 35 nets, most of them for antennas, SRAM
input slew and scan-input hold. The antenna stage found no gate input over the rule.

Detailed routing took 47 minutes at 12 threads, its four antenna rounds included (flow_16b:
1 h 50 min at 8), the three ECO rounds 62 minutes, and the whole flow 2 h 45 min from synthesis
to GDS.

Final stage
-----------

``flow/final.tcl`` with its own extraction at the three corners reads setup +0.158 ns and hold
+0.060 ns, no TNS, and no slew, capacitance or fanout violation. The loop's worst path reads
+1.658 ns at slow, 0.66 ns above the +1.0 ns that the anti-windup ECO needs. The drift check
of the committed wire scale passes:

::

    wire_scale: signal slow scaled ratio 0.985, bound 0.1 ok
    wire_scale: clock slow scaled ratio 1.022, bound 0.1 ok

Global-route congestion (``make pictures RUN=flow_17a``): 0 GCells over capacity, Metal2 at
66% and Metal3 at 63%.

Project checks
--------------

``make checks CLOCKS_DB=build/flow/final/ces.odb`` passes: scan shift through every chain
(``SCAN PASS``), utilization 56.29% in its 52 to 57% window, the framer pin order, and the
clocks:

.. list-table:: ``make check-clocks`` on the final database, sign-off's extraction
   :header-rows: 1

   * - figure
     - flow_16b
     - flow_17a
   * - register insertion at slow, min / mean / max
     - 2.659 / 2.971 / 3.266 ns
     - 2.669 / 2.994 / 3.397 ns
   * - register skew at slow
     - 0.607 ns
     - 0.729 ns
   * - register insertion at fast, mean (skew)
     - 1.261 ns (0.290)
     - 1.277 ns (0.337)
   * - ``ref_clk`` insertion at slow, mean (skew)
     - 1.517 ns (0.175)
     - 1.435 ns (0.280)
   * - SRAM offsets at slow, window 0.65 to 1.15 ns
     - 0.773 to 1.006 ns
     - 0.734 to 1.062 ns
   * - SRAM offsets at fast, window 0.26 to 1.15 ns
     - n/a
     - 0.267 to 0.438 ns (jitter-buffer bank 0 at 0.267)

Sign-off
--------

A whole sign-off run on this layout (``signoff run signoff/ces.toml -j 8``, with the base
views of 9a40ce2 committed) had passed 28 checks while DRC was still running its extra rules.
Among those passed are ``rebuilt`` (11 of 11), ``equiv``, ``crossings``, ``slack`` (39 of 39),
``clocks``, ``electrical``, ``gatesim``, ``ir``, ``lvs``, ``rtl``, ``mutants`` and ``power``,
whose per-instance table sums to 55.929 mW against the goal of 75.8 mW (flow_16b: 58.638 mW).
``drc`` then passed as well (4,527 s), and the run ended in::

    SIGNOFF FAIL ces (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``record`` failed on four figures that differ from flow_16b's in runs/signoff.csv (power,
bench cycles, 33,046 excepted endpoints against 33,020, wire length 9.52e6 um against
9.73e6 um). The record run that followed (``--only
bench,size,placement,routing,power,constrained,exceptions,slack --record``, 8 passed) wrote
flow_17a's 19 figures to runs/signoff.csv. Cell area reads 1,848,164 um2
and setup and hold +0.1579 and +0.0605 ns.

The two power figures do not compare directly. The regenerated ``workload`` case is
3,192 cycles longer (18,756 against 15,564). The waits of the generator's case functions changed with the model's
egress rules, and the two cases first differ at cycle 108, in the configuration at the start.
The 10,001 cycles from 3,702 to 13,702 of the old case equal cycles 6,910 to 16,910 of the
new one line for line. Sign-off's power averages over the whole run, so the longer start
changes the figure by an amount that was not measured.

The release run on 0d3b5a5 (runs/signoff_17a.rst) then ended in ``SIGNOFF PASS ces: 31
passed``.

Integrator loop at placement
----------------------------

The flow reports the loop from the tree stage on. For the specification's 1.5 ns placed
target, a session read the placement stage's database as ``flow/place.tcl`` does (the
platform's wire estimate, no wire scale, the flow's SDC), estimated placement parasitics and
sourced ``flow/report_loop.tcl``. Its worst loop path reads +1.651 ns at slow, with ideal clocks::

    Startpoint: pi.p2_bypass[0]$_DFF_PN0_
    Endpoint: pi.freq_integ[1]$_DFF_PN0_
                                         1.651   slack (MET)
