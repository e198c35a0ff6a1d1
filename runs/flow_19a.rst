SRAM pin diodes after the retap (flow_19a)
==========================================

flow_19a is ``make flow`` at 195b88d from an empty build folder. Every stage up to the retap
wrote flow_18b's databases again (the retap database has md5
6a051ee803fb402a09f46742817cc112, as in runs/flow_18b.rst). That commit adds the ``diodes``
stage (``flow/sram_diodes.tcl``, settings in ``flow/settings/diodes.tcl``) between the retap
and final stages, and the strict antenna check of the GDS (``make antenna-strict``). The run
showed that the diodes need the repair of the later stages behind them, so the flow now
places them in the global-route stage, ahead of the first global route (1f833f8, flow_20a). flow_19a is therefore a trial and is not signed off.

.. image:: flow_19a/block.png
   :width: 100%

The diodes are the short dark marks along the pin edge of each SRAM.

Cause
-----

check_antennas reads an SRAM input's metal and gate area from the macro's LEF alone. The
GDS also holds the macro's own wire on each pin, up to 41% of the limit, and the kit's
antenna deck counts a diode or driver as protecting a gate even where only a higher metal
joins them. ``make antenna-strict`` runs a copy of that deck, made at run time, in which a
layer's ratio counts as zero only where that layer already joins a diode or driver. On the
GDS of flow_18b, streamed again from the retap database of this run (``build/prediode``),
it took 28 minutes at 2 threads and found five SRAM input gates over the limit::

    Ant.b_Metal4       23 items
      (1788.085, 1508.570)-(1788.215, 1509.555) ratio 229.06 FAIL
      (783.925, 778.600)-(784.055, 779.160) ratio 230.62 FAIL
      (1799.815, 175.370)-(1799.945, 176.355) ratio 229.02 FAIL
      (1811.035, 156.970)-(1811.165, 157.530) ratio 224.91 FAIL
      (1811.035, 161.205)-(1811.165, 162.190) ratio 253.38 FAIL
    antenna-strict: FAIL, 40 items over 220, 66 items between 200 and 220, 0 items of other rules, 0 unreadable items

Each gate is counted twice (its two transistors) and again on each layer above the one
where it first fails. By their coordinates the five lie inside jitter-buffer banks 1 (three
of them, the highest at 253.4 on Metal4), 3 and 7. The report gives no net names, so the
pins were not named from it. The GDS of release 1.2's ECO revision was not
checked, since its layout was not rebuilt in this build folder. Its layout stage did not
route these nets again, so the same five faults are expected there.

Diode stage
-----------

Every SRAM input, and every gate that an SRAM output drives, gets an ``sg13g2_antennanp``
in the nearest free sites. For an SRAM input those lie 12 to 24 um from the pin, in the
pin-edge keep-out, which gives up the rows that hold diodes. The touched nets lose their
wires and are routed again from new guides, and the route stage's antenna rounds follow.
The first try stopped on two neighbouring nets that the router had changed and that broke
the rule (``net48013``, ``net34047``), so the stage gained those rounds. The second try
ran in 18 minutes::

    diodes: 10 SRAMs, 2710 inputs and 608 gates driven by their outputs, 3316 without a diode
    diodes: 3316 diodes placed on 2893 nets
    diodes: 1 rounds of antenna repair, 0 nets with antenna violations, 0 router violations

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - flow_18b
     - flow_19a
   * - setup / hold (final stage, worst corner)
     - +0.137 / +0.055 ns
     - +0.131 / +0.058 ns
   * - integrator loop at slow
     - +1.694 ns
     - +1.694 ns
   * - drivers over the fanout limit of 8, in the flow's final report
     - 0
     - 62 (most at 16; sign-off does not count diodes as fanout)
   * - SRAM inputs over the 0.595 ns slew limit at slow
     - 0
     - 23 (up to 0.815 ns in sign-off, ``jbuf.g_bank[4]`` ``A_DIN[21]``)

Timing held, but each diode is one more load on nets that placement had already split at
eight loads. The final report lists 62 drivers at up to 16 loads and 23 SRAM inputs over their slew limit. The diode pass
has no repair of its own. The flow therefore first placed the diodes right after the detailed
route as well (7ee937e), and now places them ahead of the first global route (1f833f8), so
that the global route's repair, the detailed route and the three ECO rounds see them. An SRAM
input that an ECO round gives a driver takes its diode onto the new net, and the pass after
the retap adds a diode only where a pin has none left within reach.

With the diodes the strict check passes on flow_19a's GDS (30 minutes at 2 threads). The
highest ratio left is 201.21, on Metal4, against 253.38 before, and no item is over 220::

    Ant.b_Metal3       4 items
    Ant.b_Metal4       7 items
      (1597.290, 1219.720)-(1597.420, 1220.460) ratio 201.21 stands
      (1242.435, 981.080)-(1242.565, 981.920) ratio 200.00 stands
      ...
    antenna-strict: PASS, 0 items over 220, 32 items between 200 and 220

The gates between 200.00 and 201.21 also stand in flow_18b's report at the same
places and ratios, so the diodes did not make them.

``signoff run signoff/ces.toml --only electrical,antenna,routing,slack,placement -j 4`` on
flow_19a's final database agreed on the slew and not on the fanout::

    PASS  placement    3 of 3 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 93 s
    FAIL  electrical   15 of 19 items passed, 486 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst jbuf.g_bank[4].sram.macro/A_DIN[21] 0.8153 ns (at most 0.5952), ...
            fail slew/func/typ_1p20V_25C: 2 pins over; worst jbuf.g_bank[4].sram.macro/A_DIN[21] 0.4905 ns (at most 0.476), ...
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed, 489 s
    PASS  routing      6 of 6 items passed, 553 s
    figures: ... cell_area_um2=1.8839e+06 wire_length_um=9.8655e+06 period_ns=8.5 setup_slack_ns=0.13134 hold_slack_ns=0.057574

The shift mode fails at the same pins. The other sign-off checks, the project's checks and
the hand-off views were not run on flow_19a.
