Release runs on flow_17a and eco_layout_17a
============================================

Release 1.1's sign-off. Both runs read the final databases, GDS and synthesis netlists of
flow_17a (runs/flow_17a.rst) and eco_layout_17a (runs/eco_layout_17a.rst), from a checkout at
0d3b5a5 with an empty ``signoff/pending``, both record runs written to runs/signoff.csv and the
hand-off views of both layouts committed. They ran side by side. The lines quoted are the
command's own.

1. ``signoff run signoff/ces.toml --release -j 8 --out build/signoff/ces_release``, 29 minutes::

       SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

2. ``signoff run signoff/ces_eco.toml --release -j 6 --out build/signoff/ces_eco_release``,
   38 minutes::

       SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

Every check passed in both: lock, rebuilt (11 of 11 hand-off views), design, size, bench,
placement, structure, antenna, grid, crossings, coverage, equiv, macros, parasitics,
electrical (19 of 19), corners, slack (39 of 39), exceptions, constrained, clocks (16 of 16),
sdc, routing, power, gatesim, ir, mutants, drc, lvs, rtl, goals and record (21 of 21 figures
within their bounds of the record runs' figures). The ECO revision's run also passed frozen
(6 of 6, against the base) and faults (5 of 5 planted faults in the LOPS hold caught by its
bench).

A release run of this size leaves out the kit's extra DRC rules::

    PASS  drc          3 of 3 items passed, 1488 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Both DRC runs read 590 rules and found 0 violations. flow_17a's whole run (runs/flow_17a.rst)
had run 862 rules, the extra ones among them, on the same GDS in 4,527 s and found none. A whole
run of the ECO revision, ``signoff run signoff/ces_eco.toml -j 8 --out build/signoff/ces_eco``
on the same checkout after both release runs, ran them on eco_layout_17a's GDS, 92 minutes::

    PASS  drc          3 of 3 items passed, 4817 s
    SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

Its DRC read 862 rules and found 0 violations, and its other 32 checks passed as in the
release run.

Both release runs were made again at 23db3da, the commit that brought the release table to
the README, side by side with ``-j 7`` each (``--out build/signoff/ces_release_2`` and
``ces_eco_release_2``)::

    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS ces_eco: 33 passed; not applicable: levels

Their figures equal those below (setup +0.1579 and +0.1059 ns, hold +0.0605 ns, power 55.929
and 55.980 mW).

A whole base run at 23db3da (``signoff run signoff/ces.toml -j 8 --out
build/signoff/ces_whole_2``, 97 minutes), which runs the extra rules too, ended in::

    PASS  drc          3 of 3 items passed, 5403 s
    SIGNOFF PASS ces: 31 passed; not applicable: frozen, levels, faults

Its DRC read 862 rules and found 0 violations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 base (flow_14c)
     - release 1.1 base (flow_17a)
     - release 1.1 ECO (eco_layout_17a)
   * - setup at slow, func
     - +0.1223 ns
     - +0.1579 ns
     - +0.1059 ns
   * - setup at typical / fast, func
     - +1.867 / +2.157 ns
     - +1.530 / +1.961 ns
     - +1.530 / +1.962 ns
   * - hold at fast / typical / slow, func
     - +0.0499 ns at fast
     - +0.0605 / +0.1100 / +0.1882 ns
     - +0.0605 / +0.1100 / +0.1882 ns
   * - shift mode, setup at slow / hold at fast
     - +3.274 / +0.0499 ns
     - +2.550 / +0.0605 ns
     - +2.599 / +0.0605 ns
   * - register clock arrival at slow, skew
     - 2.869 ns, 0.493 ns
     - 2.994 ns, 0.729 ns
     - 2.999 ns, 0.731 ns
   * - port-register skew at slow (at most 0.5 ns)
     - 0.211 ns
     - 0.216 ns
     - 0.217 ns
   * - clock-pin slew at typical (at most 150 ps)
     - 71.6 ps
     - 107.7 ps
     - 107.7 ps
   * - power at typical on the bench workload (goal 75.8 mW)
     - 84.21 mW (clock 42.11)
     - 55.93 mW (clock 22.68, sequential 21.50)
     - 55.98 mW (clock 22.69, sequential 21.50)
   * - static IR drop, VDD / VSS
     - 0.060% / 0.081%
     - 0.064% / 0.050% (0.771 / 0.600 mV)
     - 0.061% / 0.049% (0.735 / 0.585 mV)
   * - DRC violations
     - 0
     - 0
     - 0
   * - synthesized cells, registers
     - 62,660, 16,422
     - 62,646, 16,440
     - 62,682, 16,441
   * - cell area, utilisation with the SRAMs
     - 1,981,546 um2, 62.3%
     - 1,848,164 um2, 59.9%
     - 1,853,958 um2, 60.0%
   * - wire length
     - 9,759,039 um
     - 9,518,636 um
     - 9,636,129 um
   * - lines, branches, mutants (all / control)
     - 98.1%, 96.1%, 27 of 30 / 19 of 20
     - 98.99%, 97.75%, 28 of 30 / 20 of 20
     - 98.99%, 97.75%, 28 of 30 / 19 of 20

The power figures of the two releases are not read on exactly the same workload. The
regenerated ``workload`` case is 18,756 cycles against release 1.0's 15,564, with the same
10,001-cycle traffic window (runs/flow_17a.rst).

Worst paths
-----------

Setup, func mode, slow corner, from ``timing/func/slow_1p08V_125C/setup.rpt``::

    base  0.1579  pktz.queue_head[4]$_DFF_PN0_ -> pay_time[25]$_DFF_PN0_
          0.2024  pktz.queue_head[1]$_DFF_PN0_ -> pay_time[16]$_DFF_PN0_
    ECO   0.1059  pktz.queue_head[4]$_DFF_PN0_ -> pay_time[25]$_DFF_PN0_
          0.1921  pktz.queue_head[4]$_DFF_PN0_ -> pay_time[20]$_DFF_PN0_

The worst setup path of both revisions runs from the packetizer's ready queue to the egress
timestamp register. It is the same path in both, with 52 ps less in the ECO revision, whose
layout stage rerouted 1,142 nets near it.

Hold, func mode, fast corner, from ``timing/func/fast_1p32V_m40C/hold.rpt``::

    base  0.0605  jbuf.g_bank[1].entry_data[47]$_DFF_PN0_ -> jbuf.g_bank[1].entry_data[175]$_DFF_PN0_
          0.0655  cfg.count_value[1061]$_DFF_PN0_ -> cfg.count_value[1075]$_DFF_PN0_
    ECO   0.0605  jbuf.g_bank[1].entry_data[47]$_DFF_PN0_ -> jbuf.g_bank[1].entry_data[175]$_DFF_PN0_

Not run
-------

- A ``make signoff`` from an empty build folder was not run for release 1.1. Each layout was
  built from an empty folder by ``make flow`` at d6db228 and ``make eco-layout`` at 53c0d21.
- The release runs were made before the hand-off manifest was written, since the manifest
  lists their reports.
