ECO revision, bench within twelve runs
======================================

The receive and egress mends added three base cases (``receive``, ``txbound``, ``resporder``),
and the ECO revision carries the same mends. Its sign-off bench was already at sign-off's
twelve runs, so the three cases ran only in ``make eco-run``. The function run of the ECO
revision then passed with four survivors, one of which the base bench's ``resporder`` catches:

::

    survivor 15 (all): ces.sv:565: 's_axis_tvalid & s_axis_tready' stuck at 1, in the logic of cfg.ingress_last
    survivor 17 (all): ces_rx_reorder.sv:462: rx_reorder.e_path is never reset
    survivor 22 (all): ces_cfg.sv:1041: '!hold_valid' stuck at 1 in '... && !hold_valid', in the logic of cfg.response_done
    survivor 92 (control): ces_tx_build.sv:494: tx_build.resp_ready is never reset

Fix
---

The generator now joins cases that share a subject into one case, each part after its own
reset, as ``receive`` already does. ``egress`` plays ``txbound`` and then ``resporder`` in both
benches, and the ECO revision's ``lops`` plays the hold, edges and toggle parts. The base bench
has eleven runs and the ECO revision's bench twelve, with ``receive`` and ``egress`` among
them. The other cases keep their seeds and are unchanged, and ``workload`` with them. The
ECO model gives ``egress`` unchanged, as ``make eco-cases-check`` shows.

Runs
----

::

    make test
    0 of 11 runs failed in tests/cases/p12
    0 runs of the ECO revision failed

    signoff run signoff/ces_eco.toml --only faults -j 4 --out build/signoff/faults
    PASS  faults       5 of 5 items passed, 110 s

    signoff run signoff/ces_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 236 s
    SIGNOFF PARTIAL ces_eco (not signed off): 4 passed; not applicable: lock; ...

    signoff run signoff/ces.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/base
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 205 s
    SIGNOFF PARTIAL ces (not signed off): 4 passed; not applicable: lock; ...

The lock check reads N/A because this checkout has no lock folder beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO, before
     - ECO, after
     - base, after
   * - bench runs in sign-off
     - 12
     - 12
     - 11
   * - simulation of all runs
     - 3.6 s
     - 4.5 s
     - 4.1 s
   * - lines covered
     - 98.2%
     - 99.0%
     - 99.0%
   * - branches covered
     - 96.3%
     - 97.8%
     - 97.8%
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 20 of 20

Survivor 15 is caught by ``egress`` in both benches. Survivors 17 and 22 remain and are
answered in the verification note. Survivor 92 is equivalent from the RTL, because the flag is
reloaded at every edge from a stage that the reset clears and each of its readers is gated by
state that the same reset clears. The base run proves it equivalent (PDR, 13.6 s) and draws
another control mutant in its place, while on the ECO revision the same proof stops at its
time limit, so it stays a survivor there.

On the base RTL ``lops`` fails with 4,788 ``fr_rclk_en`` and 16 packet mismatches. Prefixes of
the case, generated up to the end of each part, give 2,267 and 7 for the hold part, 2,170 and
6 for edges and 351 and 3 for toggle, so each part still sees the hold.

Not run
-------

- Gate simulation, and every other check of either revision beyond the groups above.
- The ECO revision's bench at 16 and 24 paths.
