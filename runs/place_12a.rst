First placements
================

place_16a was the first placement of the real RTL (16 paths, flow as then in the working tree).
place_12a is the placement at 12 paths with the committed flow of 022745b. Both use the
floorplan of flow/floorplan.py: the outline is derived from the area after the scan swap at 53%
and 2:1, the nine 512x64 macros stand in three strips with a 400 um west zone and a 100 um east
column, and the 256x32 template macro sits at the east end of the northern channel.

.. image:: place_12a/layout.png
   :width: 100%

Cause and fix between the two
-----------------------------

At 16 paths the worst paths were the receive done logic into the playout valid bits
(rx_reorder.e_remain to playout.valid_q, -1.322 ns) and the framer request path into the path
records, with 1,556 failing endpoints. The receive RTL was changed to take the request decision
per path from each record and to choose the done check's ready entry one cycle ahead, and the
flow moved port registers to their pins and repaired to a 0.8 ns slew limit. These changes went
into one run, so their shares cannot be separated.

place_12a worst setup paths (build/flow/place/setup_slow.rpt)::

    cfg.exec_read[8]     -> cfg.read_data[15]       -0.279  (VIOLATED)
    cfg.nco_freq[0]      -> fr_rclk_en[0]           -0.079  (VIOLATED)
    jbuf.wr_index[1]     -> s_axis_tready           -0.056  (VIOLATED)
    pi.p2_select[1]      -> cfg.pi_integ[135]        0.044  (integrator loop)
    pi.p2_select[1]      -> cfg.pi_integ[358]        0.050  (integrator loop)

Trial global route (flow target place-congestion, 10 rip-up rounds, no clock tree)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2857575       1192486           41.73%            11 /  9 / 7891

.. list-table::
   :header-rows: 1

   * - figure
     - place_16a
     - place_12a
   * - WNS / TNS (ns)
     - -1.322 / -634
     - -0.279 / -0.414
   * - failing endpoints
     - 1,556
     - 3
   * - integrator loop slack (ns)
     - -0.29
     - +0.044
   * - worst hold, ideal clocks (ns)
     - not reported
     - -0.532 (SRAM A_DIN)
   * - placed utilization
     - 56%
     - 55.9%

Repeat from a clean clone
-------------------------

The same RTL with the committed flow was rebuilt from a clean clone (commit 9c61c1f, after the
prefix-adder change was taken back) with ``make place place-check ci-early``. The placed
figures and the five worst paths came out identical to the ones above. place-check passed (both
modes, supplies, legality, floorplan and scan), and ``signoff run --early`` passed lock, sdc,
constrained and exceptions. The three targets took 22 minutes together on a loaded machine, of
which the timing-driven global placement's first repair pass (14,803 buffers in 2,782 nets) took
most, so CI as a whole takes about 30 minutes rather than the 20 aimed at.

What failed or is open
----------------------

- WNS is within the milestone's 5% of the period (-0.43 ns), but the integrator loop has 0.044 ns
  against the 1.5 ns wanted for the later change. The placed loop is a ripple-like 32-bit add
  (about 20 NAND2 levels, 3.5 ns) followed by a buffer tree that takes the saturation select to
  every entry (1.5 ns). The next RTL change uses a prefix adder and moves the read-back muxes into
  the PI and NCO, so that the configuration read-back no longer pulls the state array away.
- The overflow sits mostly on Metal4 around the middle strip's centre macro and its gaps
  (x 1,200-2,000 um, y 600-1,200 um), which is the north-south traffic of review finding R10.
- The west zone is nearly empty in the picture: global placement pulled the packetizer, playout
  byte path and NCO logic into the channels.
- m_axis_tready is used without a port register, which scripts/check_floorplan.py rejects.
- The hold figure is before the clock tree. The SRAM inputs need the planned early SRAM clock.
