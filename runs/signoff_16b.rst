Sign-off on flow_16b (base, release 1.1 candidate)
==================================================

One whole run of ``signoff run signoff/ces.toml -j 4 --out build/signoff/ces`` on flow_16b's
final database, GDS and synthesis netlist (runs/flow_16.rst), from a checkout at f340909. It
ran beside the ECO revision's layout and a second build of the flow, so its times are longer
than an unloaded run's.

The committed hand-off views are still release 1.0's. Before the run, flow_16b's views were
built with ``make handoff-views HANDOFF_REVISIONS=base`` and copied into that checkout's
``handoff/base`` (constraints, LEF, Liberty and framer pin table, as ``make handoff-refresh``
copies them), so that the ``rebuilt`` check compares flow_16b's views with themselves. That copy
is not committed. The hand-off refresh, the record runs and the clean ``make signoff`` of the
closing order come after the ECO revision's final database.

Checks
------

Lines quoted from the run's log::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  antenna      1 of 1 items passed, 216 s
    PASS  bench        13 of 13 items passed, 292 s
    PASS  placement    3 of 3 items passed, 298 s
    PASS  crossings    8 of 8 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 523 s
    PASS  parasitics   3 of 3 items passed, 756 s
    PASS  electrical   19 of 19 items passed, 757 s
    PASS  corners      12 of 12 items passed, 764 s
    PASS  slack        39 of 39 items passed, 764 s
    PASS  routing      6 of 6 items passed, 1592 s
    PASS  exceptions   3 of 3 items passed, 1849 s
    PASS  clocks       16 of 16 items passed, 1850 s
    PASS  constrained  19 of 19 items passed, 1850 s
    PASS  sdc          23 of 23 items passed, 1850 s
    PASS  macros       11 of 11 items passed, 1882 s
    PASS  lvs          11 of 11 items passed, 2444 s
    PASS  power        4 of 4 items passed, 2517 s
    PASS  coverage     3 of 3 items passed, 2530 s
    PASS  ir           2 of 2 items passed, 6178 s
    PASS  gatesim      18 of 18 items passed, 7626 s
    PASS  mutants      2 of 2 items passed, 8288 s
    PASS  rtl          6 of 6 items passed, 8737 s

The run then ended::

    PASS  drc          ...
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row ces:goals:power_mw: remove the row
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 1.8502e+06, recorded as 1.9816e+06 (within 3.96e+04)
            fail excepted_endpoints: 33020, recorded as 33018 (within 0.02)
            fail power_mw: 58.638, recorded as 84.209 (within 1.68)
    SIGNOFF FAIL ces (not signed off): 29 passed; failed: goals, record; not applicable: frozen, levels, faults

DRC passed with the kit's deck and the extra rules. The two failures are about the project's
records, not the layout. The power goal is met (58.638 mW against 75.8 mW), so its pending row
had to go; it was removed from ``signoff/pending`` after this run. ``record`` compares the run
with release 1.0's figures in ``runs/signoff.csv``, which the record run of the closing order
replaces. Sign-off's cell area is 1,850,200 um2 against release 1.0's 1,981,546 um2 (6.6% less),
and two more endpoints are excepted (33,020 against 33,018). flow_16b is not signed off until
the record run and a clean ``make signoff`` pass.

Timing
------

Worst slack of each clock group, read from the run's ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (flow_14c release run)
     - flow_16b
   * - ``core_clk`` setup at slow / typical / fast, func
     - +0.1223 / +1.867 / +2.157 ns
     - +0.1385 / +1.6443 / +2.0464 ns
   * - ``core_clk`` hold at slow / typical / fast, func
     - n/a / n/a / +0.0499 ns
     - +0.1640 / +0.0905 / +0.0409 ns
   * - ``ref_clk`` setup at slow, hold at fast, func
     - n/a
     - +43.820 ns, +0.0815 ns
   * - recovery at slow, removal at fast (asynchronous group)
     - n/a
     - +1.800 ns, +0.343 ns
   * - shift mode: worst setup at slow over every group, hold at fast
     - +3.274 / +0.0499 ns
     - +2.4191 (the max-delay group; ``core_clk`` +25.352) / +0.0409 ns

The worst setup path is ``jbuf.wr_index[1]`` to ``s_axis_tready`` (the port register at the
east edge, as in the flow's reports) and the worst hold path ``nco.phase[351]`` to
``pi.g_integ[3].integ_entry[22]`` at the fast corner. Hold at fast is 9 ps below release 1.0's
and stays positive at all three corners.

Second whole run
----------------

After the base's record run had written flow_16b's figures to runs/signoff.csv
(``--only size,placement,routing,power,constrained,exceptions,slack --record``) and the stale
pending row was gone, the same database was run whole again (``signoff run signoff/ces.toml
-j 4 --out build/signoff/ces_full``), from a checkout at 3529cf6 with the same uncommitted
copy of flow_16b's views in ``handoff/base``. Its last lines::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

DRC took 10,484 s and LVS 6,991 s beside the ECO revision's runs, with no DRC or router
violation. The figures equal the first run's (setup +0.1385 ns, hold +0.0409 ns, power
58.638 mW, cell area 1,850,214 um2). It does not sign off release 1.1 by itself: the views it
compared are not yet the committed ones, the ECO revision is not closed, and the closing
order's clean ``make signoff`` and release runs have not been run.

Not done
--------

* The two more excepted endpoints (33,020 against 33,018) have not been traced.
* The ECO revision on flow_16b misses setup (runs/eco_layout_16b.rst). Its sign-off, the
  hand-off refresh, its record run and the clean ``make signoff`` are still to come.
