Release run on flow_18a
=======================

The base of release 1.2. ``signoff run signoff/ces.toml --release -j 6 --out
build/signoff/ces_release`` read flow_18a's final database, GDS and synthesis netlist
(runs/flow_18a.rst) from a checkout at d87a1ef, with flow_18a's record figures in
runs/signoff.csv, its hand-off views committed and the project's clock-check miss as the only
row of ``signoff/pending``. It took 38 minutes beside the ECO layout run and ended in::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt (11 of 11), design, size, bench, structure, placement,
antenna, grid, coverage, crossings, equiv, parasitics, electrical (19 of 19), corners, slack
(39 of 39), exceptions, constrained, clocks (16 of 16), sdc, macros, routing, power, lvs, drc
(590 rules, 1,641 s), gatesim, ir, mutants, rtl, goals and record. The DRC note reads::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

A DRC run with the kit's extra rules on the same GDS, ``signoff run signoff/ces.toml --only drc
--out build/signoff/drc_base`` (not a release run), ended in::

    PASS  drc          3 of 3 items passed, 5292 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base (flow_17a)
     - release 1.2 base (flow_18a)
   * - setup at slow, func
     - +0.1579 ns
     - +0.2086 ns
   * - hold, worst corner
     - +0.0605 ns
     - +0.0547 ns
   * - power at typical on the bench workload
     - 55.93 mW
     - 55.84 mW
   * - cell area
     - 1,848,164 um2
     - 1,865,800 um2
   * - synthesized cells (size check)
     - 62,646
     - 62,345
   * - wire length
     - 9,518,636 um
     - 9,846,000 um
   * - timed / excepted endpoints
     - 103,342 / 33,046
     - 105,479 / 33,756

The ``workload`` case is the same in both, so the power figures compare directly.

Not run
-------

- The release run of the ECO revision on eco_layout_18a: the ECO layout was still in its
  detailed route when this record was written.
- No ``make signoff`` from an empty build folder.
- The project's ``make check-clocks`` fails on flow_18a (runs/flow_18a.rst), so release 1.2 is
  not signed off although this run passes.
