SRAM clock taps moved on the routed base (flow_18b)
===================================================

flow_18b is ``make flow`` at f1d30ed in flow_18a's build folder. That commit adds the
``retap`` stage (``flow/sram_retap.tcl``, settings in ``flow/settings/retap.tcl``) between the
antenna stage and the final stage. Every stage up to the antenna stage kept its stamp, so
flow_18b's database up to there is flow_18a's (runs/flow_18a.rst). The retap stage, the final
stage and the GDS ran again, in about 30 minutes at 4 threads, next to the ECO layout
of flow_18a, which was finishing.

.. image:: flow_18b/block.png
   :width: 100%

Cause
-----

On flow_18a, ``make check-clocks`` failed. Jitter-buffer banks 0 and 3 led the register
mean by 0.248 and 0.251 ns at the fast corner, under the check's 0.26 ns bound. A timing
session on flow_18a's final database (``report_checks -format full_clock_expanded`` to each
bank's ``A_DIN`` pins) showed why. The trunk's west half is slower than its east half once
routed. At slow ``clock_trunk_1_1`` drives 0.401 pF against 0.224 pF for
``clock_trunk_1_2``, and ``clock_trunk_2_1`` reads 0.433 ns against 0.221 ns for
``clock_trunk_2_3``. The clock tree stage trims each tap on placement
estimates, and it had left all ten SRAMs at 0.817 to 0.984 ns at slow. Routed, the two banks
below the slow half fell to 0.720 and 0.734 ns. Their tap buffers hung 283 and 331 um from
the tile-tap buffers that drove them (``clock_tile_1_gates``, ``clock_tile_3_gates``).

Retap stage
-----------

The stage times the antenna stage's database on an extraction of its own (``flow/extract.tcl``
in a session of its own, as the ECO rounds do). It measures each SRAM's offset as the clock
tree stage does. A tap under 0.78 ns at slow (the tree stage's trim window) or under 0.30 ns
at fast (the check's bound plus 0.04 ns for the change of wires) moves ahead of the buffer that
drove it. Its input then comes from that buffer's input net, and the tap buffer is placed
beside that buffer. The long wire to the SRAM pin then hangs on the tap buffer, and the trunk
net gains one buffer input. The stage refuses a move that would put the slow offset over
1.02 ns. Only the changed nets lose their wires, the other cells are locked, and the detailed
router mends the rest::

    sram                                 tap             slow_ns  fast_ns slow_after fast_after  action
    jbuf.g_bank\[0\].sram.macro          sram_clock_0      0.720    0.248      0.907      0.316  moved ahead of clock_tile_1_gates
    jbuf.g_bank\[3\].sram.macro          sram_clock_3      0.734    0.251      0.913      0.316  moved ahead of clock_tile_3_gates
    (the other eight: kept)
    retap: 2 taps moved
    retap: sram_clock_0 takes clock_trunk_4_1_net beside clock_tile_1_gates
    retap: sram_clock_3 takes clock_trunk_4_2_net beside clock_tile_3_gates
    retap: 0 nets with antenna violations, 0 router violations

The ``after`` columns are a prediction: the offset plus the skipped buffer's delay on the
old wires. The stage ran twice on the same input, once as a trial outside the build and once
under ``make flow``. Both runs wrote the same database, byte for byte (md5
6a051ee803fb402a09f46742817cc112).

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_18a
     - flow_18b
   * - final stage setup / hold over the three corners
     - +0.209 / +0.055 ns
     - +0.137 / +0.055 ns
   * - worst setup endpoint
     - ``playout.view_dup`` +0.209 ns
     - ``dn_dist[0]`` +0.137 ns
   * - integrator loop in the final stage (slow)
     - +1.694 ns
     - +1.694 ns
   * - wire scale drift (signal / clock, slow)
     - 1.005 / 1.029
     - 1.005 / 1.029
   * - global-route congestion (``make pictures RUN=flow_18b``)
     - 0 over, Metal2 66%, Metal3 64%
     - the same global route

``dn_dist[0]`` is captured through ``clock_tile_1_gates``. That buffer no longer drives the
tap's 283 um wire, so its delay falls from 0.216 to 0.165 ns at slow. Its registers are then
clocked earlier, and the endpoint's required time moves from 11.083 to 11.008 ns. The slack is
still 0.137 ns. No slew, capacitance or fanout violation remains.

Project checks
--------------

``make checks`` passes the scan shift (``SCAN PASS``), utilization and the framer pin order.
``make check-clocks CLOCKS_DB=build/flow/final/ces.odb`` passes on the final database with
sign-off's extraction::

    slow   jbuf.g_bank[0].sram.macro                 2.164      0.867   0.65..1.15
    slow   jbuf.g_bank[3].sram.macro                 2.198      0.833   0.65..1.15
    fast   jbuf.g_bank[0].sram.macro                 0.990      0.296   0.26..1.15
    fast   jbuf.g_bank[3].sram.macro                 0.999      0.288   0.26..1.15
    check_clocks: PASS

.. list-table:: ``make check-clocks`` on the final database
   :header-rows: 1

   * - figure
     - flow_18a
     - flow_18b
   * - register insertion at slow, min / mean / max (skew)
     - 2.711 / 3.032 / 3.360 ns (0.649)
     - 2.711 / 3.031 / 3.345 ns (0.634)
   * - register insertion at fast, mean (skew)
     - 1.286 ns (0.337)
     - 1.286 ns (0.337)
   * - SRAM offsets at slow, window 0.65 to 1.15 ns
     - 0.720 to 1.036 ns
     - 0.833 to 1.035 ns
   * - SRAM offsets at fast, window 0.26 to 1.15 ns
     - 0.248 to 0.436 ns (banks 0 and 3 outside)
     - 0.288 to 0.436 ns

The DIN hold at fast, in the same timing session as for flow_18a (the final stage's
parasitics, the flow's SDC, ``report_checks -path_delay min -corner fast``)::

    bank 0   DIN +0.170 ns   ADDR +0.317 ns    (flow_18a +0.139 / +0.284)
    bank 1   DIN +0.191 ns   ADDR +0.422 ns    (unchanged)
    bank 3   DIN +0.246 ns   ADDR +0.435 ns    (flow_18a +0.225 / +0.426)

Bank 0 is 0.036 ns above the check's bound and bank 3 0.028 ns above it, against the 0.04 ns
that the stage keeps. The long wire that now follows the tap buffer cost 0.020 and 0.028 ns of
the predicted offset.

Rebuild from an empty folder
----------------------------

flow_18b was made in flow_18a's build folder, so ``make flow`` was run again at a833a0e in a
fresh clone with an empty build folder under /var/cache. The flow's inputs are those of
f1d30ed, and the thread counts are the flow's own (4, and 12 for detailed routing). It took
195 minutes, beside the project's CI and a whole DRC run: placement 39, the tree 10, global
route 7, detailed route 71, the three ECO rounds 44, the retap stage 17, final and GDS 5.

Every database matches flow_18b's, byte for byte:

.. list-table::
   :header-rows: 1

   * - stage output
     - md5, flow_18b and the rebuild
   * - ``synth/ces.v``
     - e6c8537e8d6b...
   * - ``place/ces.odb``
     - 5a6e0de7b22d...
   * - ``grt/ces.odb``
     - f66b388801bf...
   * - ``route/ces.odb``
     - fa4a60ab10ef...
   * - ``eco/ces.odb`` (= ``antenna/ces.odb``)
     - 4090274030ae...
   * - ``retap/ces.odb`` (= ``final/ces.odb``)
     - 6a051ee803fb...
   * - ``final/ces.def``, ``final/ces.v``, ``final/summary.rpt``
     - 53b9f2580c04..., 7f5a71ad9b8f..., f5eb21cb7148...

Every stage's input stamp is the same as well. The three SPEF files differ only in their
``*DATE`` line. The GDS differs only in the modification and access times of its library and
277 structures: with those fields set to zero, both files give md5 a66f31a964a0.... The ECO
layout was not rebuilt from an empty folder.

Record run
----------

``signoff run signoff/ces.toml --only bench,size,placement,routing,power,constrained,exceptions,slack
--record -j 4 --out build/signoff/ces_record_18b`` passed its eight checks and wrote
flow_18b's figures to runs/signoff.csv::

    figures: ... synth_cells=62345 ... cell_area_um2=1.8658e+06 wire_length_um=9.846e+06 power_mw=55.834
      setup_slack_ns=0.137 hold_slack_ns=0.054723 timed_endpoints=1.0548e+05 excepted_endpoints=33756

The ECO layout of flow_18a
--------------------------

``make eco-layout`` on flow_18a (eco_layout_18a) ran to its GDS in this build folder.
Its final stage read setup +0.175 ns and hold +0.065 ns, with the integrator loop at
+0.951 ns. It was copied out of the build folder and not checked or signed off further. Its
base is flow_18a, which flow_18b replaces, so the ECO revision of release 1.2 is laid out
again on flow_18b (runs/eco_layout_18b.rst).
