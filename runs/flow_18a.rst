Base layout of the mended packetizer (flow_18a)
===============================================

flow_18a is ``make flow`` on 97f8511, the first layout of the RTL in which every payload is
judged at the end of its first word and the path holds its first byte's timestamp in a start
register. The flow, its settings and the thread counts are those of flow_17a. It ran from an
empty build folder under /var/cache, beside the function runs of sign-off for the first hour
and a scratch timing session after placement.

.. image:: flow_18a/block.png
   :width: 100%

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_17a
     - flow_18a
   * - synthesized cells without the SRAMs, registers, clock gates
     - 62,656, 16,440, 477
     - 62,355, 16,800, 489
   * - placement setup WNS (ideal clocks), utilization
     - -0.027 ns, 56%
     - 0 (worst slack +0.184 ns), 57%
   * - integrator loop at placement (placement estimate, ideal clocks)
     - +1.651 ns
     - +1.555 ns
   * - tree stage setup WNS / TNS, hold (slow, scaled estimate)
     - -0.155 / -0.291 ns, +0.076 ns
     - -0.223 / -0.272 ns, +0.087 ns
   * - integrator loop after the tree
     - +1.095 ns
     - +1.144 ns
   * - global route setup WNS / TNS before and after repair
     - -1.008 / -393.4 ns, -0.271 / -8.526 ns
     - -1.123 / -417.5 ns, -0.248 / -4.243 ns
   * - global route overflow
     - 0
     - 0
   * - integrator loop at global route
     - +0.965 ns
     - +1.039 ns
   * - detailed route WNS / TNS before the ECO, hold (extracted)
     - -0.039 / -0.077 ns, +0.054 ns
     - -0.279 / -0.379 ns, +0.078 ns
   * - ECO rounds, nets changed
     - 548, 55, 35 (638)
     - 516, 46, 15 (577)
   * - final stage setup / hold over the three corners
     - +0.158 / +0.060 ns
     - +0.209 / +0.055 ns
   * - integrator loop in the final stage (slow)
     - +1.658 ns
     - +1.694 ns

The 384 start-register flops and 12 clock gates that the mend adds are offset by the 24 taken
flags and their take decode that it removes, and synthesis gives 301 fewer cells. Placement met
timing with ideal clocks. The tree stage missed by 0.223 ns at ``playout.view_dup`` and three
more endpoints. Global-route repair left -0.248 ns at ``tx_build.next_beats[4]``, against
-0.271 ns in flow_17a. After detailed routing and extraction the first ECO round read
-0.279 ns at a clock-gate enable (``cfg.g_path[8].seq_gate``). It buffered 23 groups on 14
clock leaves over the 0.18 ns trigger and gave 96 SRAM inputs a driver. Its repair then reached
+0.086 ns with four resized cells. Rounds 2 and 3 changed 46 and 15 nets. The antenna stage
found no gate input over the rule.

The placed integrator loop was read in a session like ``flow/place.tcl``'s (the platform's
wire estimate without the wire scale, the flow's SDC, ``estimate_parasitics -placement``,
``flow/report_loop.tcl``). Its worst path, ``pi.p2_bypass[0]`` to ``pi.freq_integ[20]``, reads
+1.555 ns at slow, against the specification's 1.5 ns placed target.

Detailed routing took 96 minutes at 12 threads (flow_17a: 47). Its fifth iteration stood
about 20 minutes on one tile with a single thread busy, and 68 violations after the fourth
iteration (28 Metal2 and 16 Metal5 shorts among them) took three more iterations to clear.
Three antenna rounds followed. The ECO rounds took 64 minutes and the whole flow 4 h 00 min
from synthesis to GDS.

Final stage
-----------

``flow/final.tcl`` reads setup +0.209 ns and hold +0.055 ns over the three corners, no TNS, and
no slew, capacitance or fanout violation. The loop reads +1.694 ns at slow. The drift check of
the committed wire scale passes::

    wire_scale: signal slow scaled ratio 1.005, bound 0.1 ok
    wire_scale: clock slow scaled ratio 1.029, bound 0.1 ok

Global-route congestion (``make pictures RUN=flow_18a``): 0 GCells over capacity, Metal2 at
66% and Metal3 at 64%.

Project checks
--------------

``make checks CLOCKS_DB=build/flow/final/ces.odb`` passes the scan shift through every chain
(``SCAN PASS``), utilization (56.65% in its 52 to 57% window) and the framer pin order, and
fails the clock check::

    fast   jbuf.g_bank[0].sram.macro                 1.039      0.248   0.26..1.15  outside
    fast   jbuf.g_bank[3].sram.macro                 1.035      0.251   0.26..1.15  outside
    FAIL jbuf.g_bank[0].sram.macro leads the register mean by 0.248 ns at the fast corner, outside 0.26 to 1.15 ns
    FAIL jbuf.g_bank[3].sram.macro leads the register mean by 0.251 ns at the fast corner, outside 0.26 to 1.15 ns
    check_clocks: FAIL

.. list-table:: ``make check-clocks`` on the final database, sign-off's extraction
   :header-rows: 1

   * - figure
     - flow_17a
     - flow_18a
   * - register insertion at slow, min / mean / max
     - 2.669 / 2.994 / 3.397 ns
     - 2.711 / 3.032 / 3.360 ns
   * - register skew at slow
     - 0.729 ns
     - 0.649 ns
   * - register insertion at fast, mean (skew)
     - 1.277 ns (0.337)
     - 1.286 ns (0.337)
   * - ``ref_clk`` insertion at slow, mean (skew)
     - 1.435 ns (0.280)
     - 1.825 ns (0.548)
   * - SRAM offsets at slow, window 0.65 to 1.15 ns
     - 0.734 to 1.062 ns
     - 0.720 to 1.036 ns
   * - SRAM offsets at fast, window 0.26 to 1.15 ns
     - 0.267 to 0.438 ns
     - 0.248 to 0.436 ns (banks 0 and 3 outside)

The two west banks of the lower strip are clocked about 0.25 ns later than the other eight
SRAMs at slow, as in flow_17a, whose bank 0 already stood 7 ps above the fast bound. The
bound is the specification's estimate of DIN hold at fast (0.41 ns hold plus 0.05 ns
uncertainty less 0.20 ns clock-to-output). The hold itself was read in a timing session on the
final database with the final stage's parasitics and the flow's SDC (``report_checks
-path_delay min -corner fast`` to each bank's ``A_DIN`` and ``A_ADDR`` pins)::

    bank 0   DIN +0.139 ns   ADDR +0.284 ns
    bank 1   DIN +0.191 ns   ADDR +0.422 ns
    bank 3   DIN +0.225 ns   ADDR +0.426 ns

So the DIN hold is covered at fast with at least 0.139 ns, and sign-off's slack check passes
at every corner, but the project's check is not met. It stands in ``signoff/pending`` with its
figure. The check was not changed. A mend would clock banks 0 and 3 earlier (a stronger or
earlier tap of the tree for their clock pins) and needs a new base layout and ECO layout, which
was not started.

Record run
----------

``signoff run signoff/ces.toml --only bench,size,placement,routing,power,constrained,exceptions,slack
--record -j 4`` passed its eight checks and wrote flow_18a's figures to runs/signoff.csv::

    figures: ... synth_cells=62345 ... cell_area_um2=1.8658e+06 wire_length_um=9.846e+06 power_mw=55.837
      setup_slack_ns=0.20857 hold_slack_ns=0.054708 timed_endpoints=1.0548e+05 excepted_endpoints=33756

Power reads 55.837 mW (flow_17a 55.929 mW) on the same ``workload`` case, which regenerates
unchanged.
