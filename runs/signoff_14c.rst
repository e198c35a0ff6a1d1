Sign-off on flow_14c
====================

Two runs on the final database, GDS and synthesis netlist of flow_14c (RTL a6f3a38), from the
checkout at 7c30041 and its successor. The lines quoted are the command's own.

1. ``signoff run signoff/ces.toml --only placement,routing,slack,power,exceptions,constrained,size
   --record -j 8``, which wrote runs/signoff.csv. A release compares its figures with the
   record and cannot write one itself.
2. ``signoff run signoff/ces.toml --release -j 8 --out build/signoff/ces``, 20 minutes::

       SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt (9 of 9 hand-off views), design, size, bench, placement,
structure, antenna, crossings, equiv, coverage, grid, parasitics, electrical (19 of 19),
corners, slack (39 of 39), macros, exceptions, clocks (16 of 16), constrained, sdc, power,
routing, gatesim, mutants, ir, lvs, rtl, drc, goals and record (21 of 21 figures within 2%).
``signoff/pending`` is empty. frozen, levels and faults had nothing to judge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_14a (whole run)
     - flow_14c (release run)
   * - setup at slow, func
     - -1.2743 ns (94 endpoints)
     - +0.1223 ns
   * - hold at fast, func
     - +0.0481 ns
     - +0.0499 ns
   * - setup at typical / fast
     - not quoted
     - +1.867 / +2.157 ns
   * - shift mode, setup at slow / hold at fast
     - not quoted
     - +3.274 / +0.0499 ns
   * - register clock arrival at slow, skew
     - 2.880 ns, 0.495 ns
     - 2.869 ns, 0.493 ns
   * - port-register skew
     - passes
     - 0.211 ns
   * - clock-pin slew
     - passes
     - 71.6 ps
   * - electrical
     - 6 SRAM input slews, 2 capacitance misses
     - none
   * - antenna
     - 1 net (ratio 231.5)
     - none
   * - power (typical, bench workload)
     - 84.20 mW
     - 84.21 mW (clock 42.11)
   * - static IR drop, VDD / VSS
     - 0.060% / 0.081%
     - 0.060% / 0.081% (0.722 / 0.969 mV)
   * - DRC
     - 0 (5,834 s, whole run)
     - 0 (1,201 s, release run)
   * - cell area, utilisation
     - 1,978,430 um2
     - 1,981,546 um2, 62.3% with the SRAMs
   * - wire length
     - 9,752,790 um
     - 9,759,039 um

Worst paths
-----------

Setup, func mode, slow corner::

    Startpoint: dn_path[0]$_DFF_PN0_
    Endpoint: playout.valid_q[104]$_DFF_PN0_
    0.1223   slack (MET)

This is the path that the ECO's third round mended. The next ones are +0.147 and +0.148 ns.

Hold, func mode, fast corner::

    Startpoint: playout.offset_q[19]$_DFF_PN0_
    Endpoint: playout.offset_q[22]$_DFF_PN0_
    0.0499   slack (MET)

Notes
-----

The command's notes, as printed:

* drc: the kit's extra rules were not run, because a release of over 10,000 cells leaves them
  out, and density was not checked. The SRAMs are black boxes. A run without ``--release``
  also runs the extra rules, and its result on flow_14c is in the last section. Density was
  not checked in either run.
* equiv and rtl compare with ``scan_en = 0`` and ``test_mode = 0`` and leave out the scan
  outputs. Scan shift is checked by ``make check-scan``, which passes on flow_14c.
* crossings: ``core_rst_n`` and ``scan_en`` are listed with a reason and not verified.
* mutants: the survivors are 17, 21 and 25, which doc/verification.rst discusses.
* power: the activity comes from a run without cell delays, so glitch power is left out.

``make checks`` on flow_14c's final database passes: scan shift through all eight chains,
utilization 52 to 57% by window, SRAM clock offsets (0.780 to 1.040 ns slow, 0.292 to
0.471 ns fast) and framer pin order.

Whole run without ``--release``
-------------------------------

``signoff run signoff/ces.toml -j 6``, the command that ``make signoff`` runs, on the same
database and checkout, 66 minutes::

    PASS  drc          3 of 3 items passed, 3950 s
            note: density was not checked
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

This run includes the kit's extra DRC rules, which the release run leaves out. Every other
check gave the same result as in the release run.
