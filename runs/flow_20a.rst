SRAM pin diodes ahead of the global route (flow_20a)
====================================================

flow_20a is ``make gds`` at 1f833f8 in the build folder of flow_19a. That commit places the
SRAM pin diodes in the global-route stage, before its first global route
(``flow/sram_diode_place.tcl``, called from ``flow/grt.tcl``), and drops the stage that
placed them on the routed database. Synthesis to the clock tree kept their stamps, so those
databases are flow_18b's (runs/flow_18b.rst). The global-route stage and everything after
it ran again, in 2 h 17 min at 4 threads (12 in detailed routing).

.. image:: flow_20a/block.png
   :width: 100%

The diodes are the short dark marks along the pin edge of each SRAM.

Why ahead of the global route
-----------------------------

flow_19a (runs/flow_19a.rst) placed the diodes after the retap, with no repair behind them,
and sign-off's electrical check failed on 23 SRAM input slews. Placed before the first global
route, the diodes are seen by the global route and its repair, by the detailed route and its
antenna rounds, and by the three ECO rounds, which repair the slew and fanout they add. The
route is also made once, where a pass on the routed database rips up and routes again every
net that it touches.

Global route
------------

::

    diodes: 10 SRAMs, 2710 inputs and 608 gates driven by their outputs, 3318 without a diode
    diodes: 3318 diodes placed on 2874 nets
    grt: global route overflow 0
    grt: repair overflow 0
    grt: antenna repair overflow 0

The first global route converged after 8 extra iterations. Each SRAM diode lies 12 to 24 um
from its pin, the gate diodes 1.8 to 6 um from theirs (median of all 15.0 um). Usage at the
end of the stage: Metal2 43.4%, Metal3 55.7%, Metal4 9.6%, Metal5 24.7%. After repair the
stage read setup -0.068 ns and hold +0.100 ns on global-route parasitics, and the antenna
repair at global route left 61 slew items for the ECO rounds (the worst 2.07 ns on one net).

.. image:: flow_20a/congestion.png
   :width: 100%

Detailed route, ECO rounds, retap and diode pass
------------------------------------------------

The detailed route took 44 minutes at 12 threads with three antenna rounds (219, 7 and 1
diodes), and ended with 0 router violations and 0 antenna violations. The ECO rounds took 46
minutes::

    round 1: 14 clock leaves over 180 ps (23 groups buffered), 81 SRAM inputs given a driver, 494 nets changed
    round 2: 5 SRAM inputs given a driver, 51 nets changed
    round 3: 46 nets changed, setup +0.201 ns with the repair margin after its repair
    antenna: 0 gate inputs over the antenna rule

The retap moved two SRAM clock taps, as in flow_18b. The diode pass after it found 156 pins
on nets that the ECO rounds had made (155 gates behind new SRAM output buffers, one SRAM
input) and routed them again in 7 minutes::

    diodes: 156 diodes placed on 156 nets
    diodes: 0 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_18b
     - flow_20a
   * - SRAM pin diodes
     - 0
     - 3,474
   * - final stage, worst setup at slow (scan enable's max delay) / hold
     - +0.137 / +0.055 ns
     - +0.013 / +0.062 ns
   * - sign-off setup / hold (``--only electrical,antenna,routing,slack,placement``)
     - +0.1370 / +0.0547 ns
     - +0.0619 / +0.0626 ns
   * - integrator loop at slow
     - +1.694 ns
     - +1.752 ns
   * - ``make antenna-strict``: highest ratio, items over 220
     - 253.38, 40 (five gates)
     - 201.59, 0
   * - SRAM offsets on the final database, fast (window 0.26 to 1.15 ns)
     - 0.288 to 0.436 ns
     - 0.317 to 0.436 ns

The final stage's worst setup path is the scan enable's 8.5 ns max delay to
``clock_gate_clone_286/SCE`` through 22 buffers (+0.013 ns). Sign-off's worst setup reads
+0.0619 ns. The flow's final report lists one driver over the fanout limit of 8
(``fanout52663/X``, 9 loads with its diode) and no slew or capacitance violation.

Checks
------

``signoff run signoff/ces.toml --only electrical,antenna,routing,slack,placement -j 4`` on the
final database::

    PASS  placement    3 of 3 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 313 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed, 314 s
    PASS  routing      6 of 6 items passed, 440 s
    figures: ... cell_area_um2=1.8851e+06 wire_length_um=9.8588e+06 period_ns=8.5 setup_slack_ns=0.061871 hold_slack_ns=0.062563

``make antenna-strict`` on the final GDS (``ANTENNA_THREADS=2``) took 27 minutes::

    Ant.b_Metal3       8 items
      (18.940, 902.365)-(19.070, 902.785) ratio 201.59 stands
      ...
      (2095.565, 368.795)-(2095.695, 369.795) ratio 200.45 stands
    antenna-strict: PASS, 0 items over 220, 40 items between 200 and 220

The 40 items are eight gates counted on each layer from Metal3 up. By their coordinates none
lies at an SRAM: six sit at the core's west edge (x = 17 to 26 um, y = 900 um), 380 um from
the nearest SRAM, and two at (2095.6, 368) um, 165 um above the pin edge of bank 1. They are
not the gates that stood in flow_18b's and flow_19a's reports, since the nets were routed
anew.

``make checks`` passes (``SCAN PASS``, utilization, clocks on the clock-tree database, framer
pin order), and ``make check-clocks CLOCKS_DB=build/flow/final/ces.odb`` passes on the final
database::

    slow   core_clk      16735      2.924      3.242      3.518     0.594
    fast   core_clk      16735      1.255      1.396      1.576     0.320
    slow   SRAM offsets 0.876 to 1.013 ns (window 0.65 to 1.15)
    fast   SRAM offsets 0.317 to 0.436 ns (window 0.26 to 1.15)
    check_clocks: PASS

Rebuild from an empty folder
----------------------------

``make flow`` was run again at 44fcd15 (the flow's inputs are those of 1f833f8) in a fresh
checkout with an empty build folder, at the flow's own thread counts. It took 5 h 30 min on a
host about twice as slow as the one that made flow_20a: placement 70 minutes, the tree 13,
global route 12, detailed route 90, the three ECO rounds 91, antenna and retap 34, the diode
pass 12, final and GDS 6. The synthesis netlist and the placement database equal flow_18b's
(md5 e6c8537e8d6b... and 5a6e0de7b22d...), the logs of the global-route stage read as above,
and the final database and netlist equal flow_20a's, whose SHA-256 the hand-off manifest
lists::

    2dc2208fb5bd...  final/ces.odb   (flow_20a and the rebuild)
    ae011f4f011c...  final/ces.v     (flow_20a and the rebuild)

On the rebuild, ``make antenna-strict ANTENNA_THREADS=2`` took 40 minutes and gave the same
report (``antenna-strict: PASS, 0 items over 220, 40 items between 200 and 220``, highest
ratio 201.59), and ``make checks CLOCKS_DB=build/flow/final/ces.odb`` passed with the arrivals
and SRAM offsets above. The ECO layout on the rebuild was started and stopped after six
minutes, since at this host's speed it would not have ended in the session.
