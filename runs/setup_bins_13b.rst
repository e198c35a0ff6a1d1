Failing setup endpoints of flow_13b by class
============================================

The sign-off run on flow_13b (runs/signoff_13b.rst) left 1,005 setup endpoints failing in
``func`` at the slow corner, worst -1.121 ns. We timed its own views again in one OpenROAD
session (layout/final.odb, the slow Liberty files that sign-off read, including its corrected
copy of the 512x64 view, parasitics/slow_1p08V_125C.spef and constraints/ces_func.sdc read
after the sign-off helper, with propagated clocks, OCV, recovery and gating checks on) and
got the same 1,005 endpoints and the same worst slack. ``scripts/setup_bins.tcl`` bins each
failing endpoint by its worst path's start and end, and takes the worst path of each bin
apart from the timer's report. The table below is its output, with a title added::

    SIGNOFF_OUT=<flow_13b sign-off folder> openroad -no_init -threads 2 -exit scripts/setup_bins.tcl

The stages are the cells between the launch and capture registers. The largest load is the
data-path driver with the most capacitance. Insertion is the clock arrival at the launch and
capture pins less the clock edge, and the skew is capture less launch, so a negative skew
takes time from the path.

.. list-table:: Failing setup endpoints by bin, func, slow corner
   :widths: 16 7 7 24 8 18 12 8
   :header-rows: 1

   * - bin
     - endpoints
     - worst slack (ns)
     - worst path
     - stages
     - largest load
     - launch / capture insertion (ns)
     - skew (ns)
   * - configuration registers into the path records
     - 58
     - -1.121
     - ``cfg.cfg_rx_enable[9]$_DFFE_PN0P_/Q`` to ``playout.valid_q[218]$_DFF_PN0_/D``
     - 26 (6 buffers)
     - ``fanout66276`` (sg13g2_buf_1, fanout 8, 216.0 fF)
     - 4.805 / 4.131
     - -0.674
   * - header and done check into the path records
     - 399
     - -0.863
     - ``dn_path[1]$_DFF_PN0_/Q`` to ``cfg.cnt_dup_path[0]$_DFF_PN0_/D``
     - 22 (9 buffers)
     - ``place37772`` (sg13g2_buf_16, fanout 8, 231.5 fF)
     - 4.674 / 4.674
     - -0.000
   * - statistics counters
     - 343
     - -0.837
     - ``cfg.cnt_gap_valid$_DFF_PN0_/Q`` to ``cfg.count_value[971]$_DFF_PN0_/D``
     - 19 (5 buffers)
     - ``place44401`` (sg13g2_buf_4, fanout 2, 228.0 fF)
     - 5.173 / 3.860
     - -1.313
   * - playout requests into the records and bank reads
     - 112
     - -0.750
     - ``playout.req_path[3]$_DFF_PN0_/Q`` to ``_87458_/GATE``
     - 24 (14 buffers)
     - ``place43010`` (sg13g2_buf_8, fanout 2, 197.4 fF)
     - 5.140 / 3.104
     - -2.036
   * - SRAM write paths
     - 18
     - -0.592
     - ``jbuf.g_bank[5].sram.write$_DFF_PN0_/Q`` to ``dn_behind$_DFF_PN0_/D``
     - 23 (6 buffers)
     - ``place50021`` (sg13g2_buf_8, fanout 1, 212.5 fF)
     - 5.155 / 4.230
     - -0.925
   * - other
     - 41
     - -0.557
     - ``tx_build.next_path[2]$_DFF_PN0_/Q`` to ``tx_build.next_beats[4]$_DFF_PN0_/D``
     - 31 (8 buffers)
     - ``_56067_`` (sg13g2_a21oi_2, fanout 1, 141.8 fF)
     - 4.598 / 3.960
     - -0.638
   * - NCO phase and fr_rclk_en
     - 8
     - -0.446
     - ``nco.freq[224]$_DFF_PN0_/Q`` to ``fr_rclk_en[7]$_DFF_PN0_/D``
     - 30 (3 buffers)
     - ``place38447`` (sg13g2_buf_4, fanout 4, 69.5 fF)
     - 4.451 / 4.854
     - +0.403
   * - configuration read-back and responses
     - 26
     - -0.418
     - ``cfg.read_select[72]$_DFF_PN0_/Q`` to ``cfg.read_stage[6]$_DFF_PN0_/D``
     - 18 (9 buffers)
     - ``place52439`` (sg13g2_buf_4, fanout 2, 157.0 fF)
     - 5.407 / 4.855
     - -0.552
   * - SRAM read paths
     - 0
     -
     -
     -
     -
     -
     -
   * - port paths
     - 0
     -
     -
     -
     -
     -
     -

What the bins hold, from the endpoints of sign-off's own slack list:

* Header and done check into the path records (399). The done stage's path select
  ``dn_path`` into ``playout.valid_q`` makes 354 of them, and ``playout.head_valid``,
  ``cfg.pl_state`` and the duplicate counters most of the rest. The header-check selects
  (``hc_path``, ``chk_path``) add 15.
* Statistics counters (343). The per-path counter selects and valids
  (``cfg.cnt_gap_valid``, ``cnt_good_path``, ``cnt_dup_valid``, ``cnt_late_path``,
  ``cnt_window_path``, ``cnt_overrun_path``) into the counter array ``cfg.count_value``.
* Playout requests (112). ``playout.req_path`` into the record fields (``offset_q``,
  ``quad_q``, ``head_q``, ``exp_q``), the bank read registers, 22 clock-gate enables and
  8 bank write selects.
* Configuration registers into the path records (58). ``cfg.cfg_rx_enable`` into
  ``playout.valid_q``, ``exp_q`` and ``head_q`` and into five clock-gate enables, and
  ``cfg.cfg_rx_len`` into the reorder's ``e_distance``.
* Other (41). The packetizer's queue head into ``pay_time`` (22), the PI engine's path
  selects (9), the parser's path register (6) and ``tx_build.next_path`` (4).
* Configuration read-back and responses (26), SRAM write paths (18: the bank write select
  into the done check, the drain address into three ``A_ADDR`` pins and one ``A_MEN``, the
  write index into four entry gates) and the NCOs (8: ``nco.freq`` into ``nco.phase`` and
  into one ``fr_rclk_en`` register).
* No SRAM read path and no port path fails. The framer port paths have at least +0.256 ns
  of setup and +0.239 ns of hold slack at every corner (design review, case 5).

Most bins start at a register that fans a path select or enable out to many path records.
The worst paths are 18 to 31 stages deep, and in every bin but the NCOs one driver on the
path carries 140 to 230 fF. The clock tree takes a further 0.55 to 2.04 ns from six of the
eight worst paths. Their launch registers are 4.45 to 5.41 ns from the clock port and their
captures 3.10 to 4.86 ns. The worst path of the header and done check has no skew, and the
NCO's gains 0.40 ns.

On the worst path both registers hang below the same chain of 16 delay buffers at the root
(``delaybuf_408_core_clk`` to ``delaybuf_423_core_clk``, about 1.5 ns), so its 0.67 ns of skew
comes from the branches below. There the launch register is behind two of the ECO's
clock-leaf buffers (``clock_leaf_40265933``, ``clock_leaf_44265973``) and the capture behind
one, and the launch of the playout-request bin is also behind two. The same path has a
``sg13g2_buf_1`` (``fanout66276``) driving eight loads and 216 fF, which alone takes 1.10 ns
at a 1.36 ns slew. The clock-gate enables are checked at the gate's own clock pin, on a
branch with its own delay buffers about 2 ns ahead of the launching leaf, so they lose the
most to skew (-2.04 ns).

The ECO's setup repair worked on the flow's own extraction, which reads the worst path
0.5 ns better than sign-off's maximum-RC corner (-0.621 against -1.121 ns, runs/signoff_13b.rst),
so it stopped short of these paths. The bins point to two kinds of fix that need no RTL change: sizing the
fan-out drivers on the select nets (the buffer above first), and useful skew or a shallower
branch for the launch registers of the configuration, counter and playout-request bins. An
RTL change (an extra register stage on the path selects) would need a reason from this report
and is not made here.

Not checked: the same bins at the typical and fast corners (setup is met there, +1.233 and
+1.778 ns) and in ``shift`` (+3.263 ns). The binning covers only the worst path of each
endpoint.
