Release runs on flow_18b and eco_layout_18b
===========================================

Base
----

``signoff run signoff/ces.toml --release -j 6 --out build/signoff/ces_release`` read flow_18b's
final database, GDS and synthesis netlist (runs/flow_18b.rst) from a checkout at 881c1d1.
flow_18b's record figures were in runs/signoff.csv and its hand-off views were committed.
``signoff/pending`` held one project row, the clock check of the ECO revision, which had not
been run yet. The run took 38 minutes beside the ECO layout and ended in::

    PASS  drc          3 of 3 items passed, 1470 s
    PASS  gatesim      22 of 22 items passed, 1496 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

Every check passed: lock, rebuilt (11 of 11), design, size, bench, structure, placement,
antenna, grid, coverage, crossings, equiv, macros, electrical (19 of 19), parasitics, slack
(39 of 39), corners, exceptions, clocks (16 of 16), sdc, constrained, routing, power, lvs, drc,
gatesim, ir, mutants, rtl, goals and record. The DRC note is the same as on flow_18a::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

``make handoff-refresh HANDOFF_REVISIONS=base HANDOFF_RUN=flow_18b
HANDOFF_SIGNOFF=build/signoff/ces_release/report.json`` then rewrote the base rows of
``handoff/manifest.csv`` (21 files, ``handoff_manifest: PASS``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base, flow_18a
     - release 1.2 base, flow_18b
   * - setup at slow, func
     - +0.2086 ns
     - +0.1370 ns
   * - hold, worst corner
     - +0.0547 ns
     - +0.0547 ns
   * - power at typical on the bench workload
     - 55.84 mW
     - 55.83 mW
   * - cell area
     - 1,865,800 um2
     - 1,865,800 um2
   * - wire length
     - 9,846,000 um
     - 9,846,000 um
   * - ``make check-clocks``
     - fails (0.248 ns at fast)
     - passes (0.288 ns at fast)

ECO revision
------------

``signoff run signoff/ces_eco.toml --release -j 6 --out build/signoff/ces_eco_release`` read
eco_layout_18b's final database and GDS (runs/eco_layout_18b.rst) from a checkout at 1439469,
with its record figures in runs/signoff.csv, its hand-off views committed and
``signoff/pending`` empty. It took about 35 minutes and ended in::

    PASS  drc          3 of 3 items passed, 1329 s
    PASS  gatesim      24 of 24 items passed, 1388 s
    PASS  ir           2 of 2 items passed, 1461 s
    PASS  mutants      2 of 2 items passed, 1524 s
    PASS  faults       5 of 5 items passed, 80 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

``make -o handoff-views-eco handoff-refresh HANDOFF_REVISIONS=eco HANDOFF_ECO_RUN=eco_layout_18b
HANDOFF_ECO_SIGNOFF=build/signoff/ces_eco_release/report.json`` then rewrote the ECO rows of
``handoff/manifest.csv`` from the views built just before the run (21 files,
``handoff_manifest: PASS``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 ECO, eco_layout_17a
     - release 1.2 ECO, eco_layout_18b
   * - setup at slow, func
     - +0.1059 ns
     - +0.2069 ns
   * - hold, worst corner
     - +0.0605 ns
     - +0.0666 ns
   * - power at typical on the bench workload
     - 55.98 mW
     - 55.89 mW
   * - cell area
     - 1,853,958 um2
     - 1,872,400 um2

ECO supply points
-----------------

The ECO revision's configuration had no ``[power]`` table, so the release run at 1439469 fed
the drop check over the whole length of the TopMetal1 straps (43 on ``VDD``, 44 on ``VSS``)
and read 0.616 mV on ``VDD`` and 0.486 mV on ``VSS``. The base is fed only at the assumed
landing points of the chip's TopMetal2 straps (doc/integration.rst, Power), so the two
revisions' drops did not compare. ``scripts/power_sources.py`` on eco_layout_18b's final
database gives the base's points exactly (the ECO keeps the grid), and the table now stands in
``signoff/ces_eco.toml`` as well. ``signoff run signoff/ces_eco.toml --only power,ir -j 4 --out
build/signoff/eco_ir_18b`` then read::

    PASS  power        4 of 4 items passed, 236 s
    PASS  ir           2 of 2 items passed, 558 s
            note: static, with ideal supplies: VDD at the 344 points of power.sources; VSS at the 352 points of power.sources
      0.05275 % (at most 3), 0.633 mV at input50352 (3301.41, 468.887)
      0.044667 % (at most 3), 0.536 mV at _44318_ (365.053, 1493.41)

These are the base's figures. Power stays at 55.89 mW, since the run's mode was already
``func``.

Since the configuration changed, the ECO revision's release run was repeated from a checkout
at 11e6032 (``signoff run signoff/ces_eco.toml --release -j 6 --out
build/signoff/ces_eco_release_11e6032``), beside a whole DRC run on the same GDS and a base
flow from an empty folder. It took 30 minutes and ended in::

    PASS  ir           2 of 2 items passed, 1512 s
            note: static, with ideal supplies: VDD at the 344 points of power.sources; VSS at the 352 points of power.sources
    PASS  faults       5 of 5 items passed, 79 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

Every figure of the summary line equals the first run's, and the drop on ``VDD`` reads 0.633 mV
against 0.616 mV over the whole straps. ``make -o handoff-views-eco
handoff-refresh HANDOFF_REVISIONS=eco HANDOFF_ECO_RUN=eco_layout_18b
HANDOFF_ECO_SIGNOFF=build/signoff/ces_eco_release_11e6032/report.json`` then rewrote the ECO
rows of ``handoff/manifest.csv``. Only the row of the sign-off report changed.

Extra DRC rules
---------------

A release run of over 10,000 cells leaves out the kit's extra DRC rules, so each GDS had a DRC
run of its own with all 862 rules:

.. list-table::
   :header-rows: 1

   * - GDS
     - command
     - result
   * - flow_18b
     - ``signoff run signoff/ces.toml --only drc --out build/signoff/drc_base_18b``
     - PASS, 0 violations, 4,519 s
   * - eco_layout_18b
     - ``signoff run signoff/ces_eco.toml --only drc --out build/signoff/drc_eco_18b`` (at a833a0e)
     - PASS, 0 violations, 4,200 s

Both report 0 shapes of the database missing from the GDS and 0 cells that differ. The SRAMs
are black boxes there, and density was not checked (the block carries no fill).

Not run
-------

- No ``make signoff`` from an empty build folder. ``make flow`` from an empty folder at a833a0e
  rebuilt flow_18b byte for byte (runs/flow_18b.rst), but the ECO layout was not rebuilt so.