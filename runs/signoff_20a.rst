Release runs on flow_20a and eco_layout_20a
===========================================

Base
----

``signoff run signoff/ces.toml --release -j 6 --out build/signoff/ces_release`` read flow_20a's
final database, GDS and synthesis netlist (runs/flow_20a.rst) from a checkout at c29c8e1, with
flow_20a's record figures in runs/signoff.csv and its hand-off views committed.
``signoff/pending`` held one project row, the strict antenna check of the ECO revision, which
had not been run yet. The run took 33 minutes beside the ECO revision's record run and hand-off
views, and ended in::

    PASS  lvs          11 of 11 items passed, 1194 s
    PASS  gatesim      22 of 22 items passed, 1530 s
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

The same command ran again at d303a6a on the rebuild of flow_20a from an empty folder
(runs/flow_20a.rst), whose final database and netlist equal flow_20a's, after ``make
handoff-views HANDOFF_REVISIONS=base`` had written views equal to the committed ones.
``signoff/pending`` held the two ECO rows. A first start failed at once on the rebuilt check,
since the new build folder held no hand-off views yet, and was stopped. The second run took 45
minutes at ``-j 8`` and ended in::

    PASS  lvs          11 of 11 items passed, 1866 s
    PASS  rtl          6 of 6 items passed, 2154 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=62345 ... cell_area_um2=1.8851e+06 wire_length_um=9.8588e+06 power_mw=55.836
      period_ns=8.5 setup_slack_ns=0.061871 hold_slack_ns=0.062563 timed_endpoints=1.0548e+05
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

Its figures equal the first run's (setup +0.0619 ns at slow, +1.557 ns at typical and +1.963
ns at fast; hold +0.0626 ns at fast, +0.134 ns at typical and +0.202 ns at slow; shift setup
+3.046 ns; power 55.84 mW with 22.57 mW in the clock group; drop 0.633 mV on VDD).
``make -o handoff-views-base handoff-refresh HANDOFF_REVISIONS=base HANDOFF_RUN=flow_20a
HANDOFF_SIGNOFF=build/signoff/ces_release/report.json`` then rewrote the base rows of
``handoff/manifest.csv`` (``handoff_manifest: PASS``). Only the rows of the GDS, the two SPEF
files and the report changed; the database, the netlists and the views are the same files.
The GDS and SPEF files were not compared with flow_20a's apart from their hashes.

Every check passed: lock, rebuilt (11 of 11), design, size, bench, structure, placement,
antenna, grid, crossings, coverage, equiv, electrical (19 of 19), parasitics, corners, slack
(39 of 39), macros, exceptions, clocks (16 of 16), constrained, sdc, routing, power, lvs, drc,
gatesim, ir, mutants, rtl, goals and record. The kit's extra DRC rules were left out, as in
every release run of over 10,000 cells, and were not run on this GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base, flow_18b
     - release 1.3 base, flow_20a
   * - setup at slow, func
     - +0.1370 ns
     - +0.0619 ns
   * - hold, worst corner
     - +0.0547 ns
     - +0.0626 ns
   * - setup at slow, shift
     - +3.058 ns
     - +3.046 ns
   * - worst slew at slow (limit 0.595 ns)
     - 0.451 ns at an SRAM address pin
     - 0.449 ns (``jbuf.g_bank[5]`` ``A_DIN[4]``)
   * - ``core_clk`` port registers from the mean, slow / typical / fast
     - 0.245 / 0.172 / 0.147 ns
     - 0.201 / 0.150 / 0.131 ns
   * - power at typical on the bench workload (clock group)
     - 55.83 mW (22.57 mW)
     - 55.84 mW (22.57 mW)
   * - static IR drop, VDD / VSS
     - 0.053% / 0.045%
     - 0.053% / 0.045%
   * - cell area
     - 1,865,800 um2
     - 1,885,100 um2
   * - wire length
     - 9,846,000 um
     - 9,859,000 um
   * - ``make antenna-strict``
     - fails (five gates over 220, up to 253.4)
     - passes (highest 201.59)

ECO revision
------------

``signoff run signoff/ces_eco.toml --release -j 6 --out build/signoff/ces_eco_release`` read
eco_layout_20a's final database, GDS and synthesis netlist (runs/eco_layout_20a.rst) from a
checkout at 44fcd15, after its record run had written its figures to runs/signoff.csv and its
hand-off views had been committed. It ended in::

    SIGNOFF FAIL ces_eco (not signed off): 32 passed; failed: parasitics

At each of the three corners the extraction left one loaded net with no or partial
parasitics, ``sram_dout_508_net51177``. It joins the ``A_DOUT[2]`` output of jitter-buffer
bank 7 to its buffer and carries three SRAM pin diodes. The same run's routing check found no
open net and its LVS no open, and ``make check-clocks`` on that database reported one partially
unannotated driver in its parasitics summary. The other 32 checks passed, among them antenna,
electrical, slack, clocks, drc, lvs, ir and power. The build folder of that run was lost with
its host before the net's wires were read, so the cause is not known. eco_layout_20a is not
released, the row ``ces_eco:parasitics`` stands in ``signoff/pending``, and the ECO revision's
hand-off stays release 1.2's eco_layout_18b (runs/signoff_18b.rst). The views of eco_layout_20a
that 44fcd15 had committed under ``handoff/eco`` were put back to eco_layout_18b's, which the
manifest's ECO rows list.

``make antenna-strict ANTENNA_GDS=build/eco/flow/final/ces.gds`` passed on eco_layout_20a's GDS
with a highest ratio of 201.59, 0 items over 220 and the same 40 items between 200 and 220 as
flow_20a's.

Not run
-------

- The DRC run with the kit's extra rules (``signoff run signoff/NAME.toml --only drc``) on the
  GDS of flow_20a and of eco_layout_20a. A run on flow_20a's rebuild was started beside the
  release run and stopped, since at over two hours on that host it could not end in the
  session.
- The ECO layout was not run again on the rebuild of flow_20a to the end, and the net
  ``sram_dout_508_net51177`` has not been looked at in any database.
