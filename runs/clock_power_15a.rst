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
