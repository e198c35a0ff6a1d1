ECO revision, function
======================

The LOPS hold (``eco/anti_windup.patch``) was taken through the function checks on its own
configuration, ``signoff/ces_eco.toml``, at commit 71c5fb5 with the RTL frozen at a6f3a38.
Layout, equivalence and timing of the ECO revision are not run yet.

Bench and sign-off
------------------

``make eco-run`` builds the bench on the patched copy and runs the design file's twelve runs.
All pass, in 3.2 s of simulation together (``depth`` 1.1 s is the longest). The four ECO runs
fail on the base RTL (``hold`` with 2,267 ``fr_rclk_en`` and 7 packet mismatches, ``edges``
2,169 and 6, ``toggle`` 351 and 3, ``config`` 1 packet), so each of them sees the hold.

::

    signoff run signoff/ces_eco.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/eco_fn
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 405 s

    signoff run signoff/ces_eco.toml --only faults -j 3 --out build/signoff/eco_faults
    PASS  faults       5 of 5 items passed, 135 s

.. list-table::
   :header-rows: 1

   * - figure
     - base (a6f3a38)
     - ECO revision
   * - bench runs
     - 9
     - 12
   * - lines covered
     - 98.1%
     - 98.2%
   * - branches covered
     - 96.1%
     - 96.2%
   * - mutants, all modules
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
   * - planted faults in the hold
     - none
     - 5 of 5 caught

Signoff accepts a design file that names files under ``build/``. The mutant draw has no
mutant on the changed lines, which is why the five faults were added. Its survivors are the
three answered in the verification note. The base design's ``design`` and ``bench`` checks
were run again on the same commit and pass with their nine runs.

Size
----

``make eco-count`` synthesizes ``ces_pi`` and ``ces_cfg`` alone, before and after the patch,
with the flow's synthesis steps.

.. list-table::
   :header-rows: 1

   * - module
     - generic gates (base, ECO)
     - mapped cells (base, ECO)
     - registers (base, ECO)
   * - ``ces_pi``
     - 7,195, 7,252 (+57)
     - 6,511, 6,642 (+131)
     - 1,166, 1,166
   * - ``ces_cfg``
     - 18,993, 18,996 (+3)
     - 14,114, 14,157 (+43)
     - 4,484, 4,485 (+1)

The generic count (after Yosys's own gate mapping, before ABC) gives the change as the RTL
states it, 60 gates and one flop, as the requirements estimate. The mapped count is larger
because ABC maps for delay and reshapes the integrator loop around the later step input. In
``ces_cfg``, where the RTL adds a flop, its load select and one read-back term, ABC's result
moves by 43 cells. The netlist ECO on the routed database
needs only the gates of the new cones, so the generic figure is the one to plan with.

Not run
-------

- Synthesis of the whole ECO revision, gate simulation, equivalence, and every layout and
  timing check. Those follow the netlist ECO on the routed base database.
- The bench of the ECO revision at 16 and 24 paths.
