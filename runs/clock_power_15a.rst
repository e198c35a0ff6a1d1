Clock tree sized for power (flow_15a)
=====================================

Release 1.0's sign-off power is 84.21 mW, of which the clock group draws 42.11 mW. Its free
clock tree (the trunk, the tile taps and the tile trees ahead of every clock gate) toggles in
every cycle whatever the workload, so its power can be judged at the tree stage without a
simulation. ``scripts/clock_census.tcl`` now sums the vectorless power of every cell ahead of
the gates at the typical corner, each cell with the switching power of the net it drives.

Cause
-----

The tree builder takes the largest buffer of its list at every level. With
``{sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}`` the 1,227 tile-tree buffers of release 1.0 are
1,223 ``sg13g2_buf_16`` and 4 ``sg13g2_buf_8``. The typical Liberty gives ``sg13g2_buf_16``
0.077 pJ of internal energy per edge against 0.039 for ``sg13g2_buf_8`` and 0.019 for
``sg13g2_buf_4``, so one ``sg13g2_buf_16`` draws about 18 uW at 117.6 MHz before its load.
A leaf drives at most eight registers (2.9 fF each) within 60 um, which a ``sg13g2_buf_4``
drives with a clock-pin slew well under sign-off's 150 ps at the typical corner.

The builder also adds dummy loads (inverters and buffers with no output) to even the load of
its leaves. Our own branch balance already evens the branches after the tree is built, and
the 440 free dummy loads drew 0.69 mW.

Trials at the tree stage
------------------------

Each trial is release 1.0's placement (rebuilt from the committed files, identical to
flow_14a's) with only the tree settings changed, read by the census at the tree stage. The
trunk's first three levels stay ``sg13g2_buf_16``, since they drive 820 to 1,650 um of wire.

.. list-table:: Free tree at the tree stage, vectorless, typical corner
   :header-rows: 1

   * - trial
     - tile-tree list, root and taps, trunk levels 4-5, dummy loads
     - free tree mW (tile trees)
     - clock-pin slew typ, 99% / max ps
     - clock-pin slew slow, 99% / max ps
     - insertion slow, mean (spread) ns
     - standard-cell area um2
   * - release 1.0
     - 4/8/16, buf_16, buf_16, yes
     - 37.00 (31.46)
     - 36.8 / 134.5
     - 53.2 / 145.1
     - 3.060 (0.403)
     - 1,967,735
   * - t3
     - 4/8/16, buf_16, buf_16, no
     - 35.83 (30.99)
     - 36.7 / 134.5
     - 52.8 / 145.1
     - 3.059 (0.425)
     - 1,958,638
   * - t2 (flow_15a)
     - 2/4/8, buf_8, buf_8, no
     - 23.11 (18.92)
     - 54.6 / 152.6
     - 81.9 / 177.7
     - 3.128 (0.465)
     - 1,839,246
   * - t1
     - 2/4/8 with the builder's cap derate at 1.0, buf_8, buf_8, no
     - 21.48 (17.28)
     - 92.9 / 152.6
     - 138.8 / 177.7
     - 3.130 (0.484)
     - 1,835,980
   * - t5
     - 4/8 with tree buffer buf_8 and leaf buffer buf_4, buf_8, buf_8, no
     - 21.96 (17.77)
     - 57.9 / 152.6
     - 86.6 / 177.7
     - 3.130 (0.481)
     - 1,837,189
   * - t4
     - 4 only, buf_8, buf_8, no
     - 20.91 (16.37)
     - 77.4 / 153.0
     - 116.5 / 178.5
     - 3.171 (0.481)
     - 1,831,927

Setup was met at the tree stage in every trial (release 1.0 +0.028 ns, t2 +0.100 ns, t4
+0.029 ns), and hold was +0.085 to +0.092 ns. The integrator loop read +1.659 ns in release
1.0's tree and +1.679 ns in t2's. The SRAM offsets stayed within 0.809 to 0.969 ns at slow.

The worst clock pins (152.6 ps at typical) are the same eight registers in every trial with
the smaller buffers: one leaf of tile 29 (``cfg.header_last_bytes``, ``tx_build.template_addr``)
whose six loads lie beside the template SRAM. Release 1.0's ``sg13g2_buf_16`` held them to
134.5 ps. The ECO stage regroups such leaves after routing.

Routed (flow_15a)
-----------------

flow_15a is t2's tree (``sg13g2_buf_8`` tile trees, roots and taps, trunk levels 4 and 5
``sg13g2_buf_8``, no dummy loads) on release 1.0's placement, with every later stage as in
release 1.0 except the ECO's leaf-slew trigger, which moved from 0.13 to 0.18 ns at slow (about
120 ps at typical, under sign-off's 150 ps). It was routed because global route was nearly
met and the free tree's power had fallen by 13.9 mW at the tree stage. Both routed databases
were also taken through the final stage before their ECO and read by sign-off's power check
alone, so that the two compare at the same step.

.. list-table:: Release 1.0 rebuilt against flow_15a
   :header-rows: 1

   * - figure
     - release 1.0 (flow_14c rebuilt)
     - flow_15a
   * - global route, before repair: WNS / TNS
     - -0.530 / -16.262 ns
     - -0.550 / -14.076 ns
   * - global route, after repair: WNS / TNS / hold
     - -0.044 / -0.139 / +0.053 ns
     - -0.118 / -0.983 / +0.015 ns
   * - detailed route, before the ECO: WNS / TNS / hold
     - -1.014 / -265.812 / +0.033 ns
     - -1.133 / -307.003 / +0.031 ns
   * - integrator loop at global route / detailed route
     - +0.947 / +1.036 ns
     - +0.950 / +1.168 ns
   * - design area at global route
     - 3,375,256 um2 (62%)
     - 3,244,993 um2 (60%)
   * - ECO round 1: clock leaves over the trigger, nets changed
     - not rerun (flow_14c: 1,034 nets)
     - 0 over 180 ps, 996 nets
   * - after ECO round 1, routed: WNS / TNS / hold
     - not rerun (flow_14c: -0.274 / -11.454 / +0.048 ns)
     - -0.292 / -7.281 / +0.055 ns
   * - ECO round 2: clock leaves over the trigger, nets changed
     - not rerun (flow_14c: 178 nets)
     - 0 over 180 ps, 173 nets
   * - after ECO round 2, routed: WNS / TNS / hold
     - not rerun (flow_14c: -0.118 / -0.773 / +0.050 ns)
     - -0.198 / -4.333 / +0.055 ns
   * - ECO round 3: nets changed
     - not rerun (flow_14c: 333 nets)
     - 266 nets, no clock leaf over the trigger
   * - final stage, sign-off corners: setup / TNS / hold, integrator loop
     - not rerun (flow_14c: +0.122 / 0 / +0.050 ns, +1.009 ns)
     - +0.048 / 0 / +0.052 ns, +1.167 ns; no slew or capacitance violation
   * - sign-off power of the final database
     - 84.21 mW (release 1.0)
     - 69.287 mW
   * - sign-off power of the routed database before the ECO
     - 84.185 mW (clock group 42.103)
     - 69.254 mW (clock group 27.257)

.. list-table:: Sign-off power by class, routed databases before the ECO (scripts/power_budget.py)
   :header-rows: 1

   * - class
     - release 1.0, mW
     - flow_15a, mW
   * - tile trees (1,249 cells)
     - 32.227
     - 19.617
   * - clock trunk and tile taps (95)
     - 2.651
     - 1.730
   * - balance cells and SRAM clock taps
     - 2.432 (762)
     - 2.713 (816)
   * - dummy loads
     - 0.694 (1,360)
     - none
   * - clock gates (1,040)
     - 2.002
     - 1.967
   * - gated subtrees (4,244)
     - 2.097
     - 1.230
   * - free registers (3,845)
     - 20.338
     - 20.294
   * - gated registers (12,577)
     - 7.565
     - 7.562
   * - SRAMs
     - 4.610
     - 4.610
   * - logic from synthesis
     - 3.993
     - 3.977
   * - repair buffers
     - 5.462 (20,351)
     - 5.448 (20,347)
   * - hold cells
     - 0.085 (558)
     - 0.077 (483)
   * - total
     - 84.185
     - 69.254

The tree alone takes the block 14.9 mW (17.7%) below release 1.0, to 69.25 mW before the ECO,
against the goal of 75.8 mW. The gated subtrees also gained, since the builder's roots behind
the gates are now ``sg13g2_buf_8``. The balance cells grew by 54 because the free and gated
branches now differ more.

After its three ECO rounds flow_15a meets setup and hold in the flow's final report and
reads 69.287 mW in sign-off's power check on its final database (``signoff run
signoff/ces.toml --only power``), 14.9 mW (17.7%) below release 1.0 and 6.5 mW under the
goal. The ECO changed 1,435 nets in three rounds against flow_14c's 1,545.

Metal density of its GDS (``scripts/metal_density.py``, 11 minutes), with no metal fill in
the block: Metal1 27.96%, Metal2 18.47%, Metal3 26.75%, Metal4 15.27%, Metal5 14.38%,
TopMetal1 10.37% and TopMetal2 none, over the die. Windows of 800 um read 6.66% (Metal5) to
32.40% (Metal1). Every layer is under the kit's minimum density, which the chip's fill pass
must bring up.

Not done yet
------------

* flow_15a has had only sign-off's power check. Its whole sign-off run and ``make checks``
  have not been run, so 69.29 mW is not a signed-off figure.
* flow_15a was built from release 1.0's placement with the tree trial's settings, and the
  flow's committed settings have since moved on to t4's tree, the wire scale and the typical
  corner (flow_15b). flow_15a is the evidence for the tree, not the run to release.
* The ECO revision has not been built on flow_15a.
