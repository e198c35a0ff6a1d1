Whole sign-off run on flow_14a
==============================

``signoff run signoff/ces.toml -j 8 --out build/signoff/ces --record``, from the checkout at
cd27239 on the final database, GDS and synthesis netlist of flow_14a (RTL a6f3a38). The lines
quoted are the command's own.

Checks that passed: lock, design, size, bench, placement, structure, grid, crossings, equiv,
macros, parasitics, corners, exceptions, constrained, sdc, power, routing, gatesim, mutants,
ir, lvs, rtl and coverage. frozen and rebuilt had nothing to judge.

Failed or open::

    OPEN  slack        38 of 39 items passed
      setup/func/slow_1p08V_125C: -1.2743 ns, playout.req_path[4]$_DFF_PN0_/Q to _87464_/GATE;
      94 of 35117 endpoints miss, by 15.23 ns in all
    OPEN  electrical   13 of 19 items passed
      slew/func/slow: 6 pins over; worst jbuf.g_bank[1].sram.macro/A_DIN[5] 0.7061 ns (at most 0.5952)
      capacitance/func/slow: 2 pins over; worst fanout58468/X 346.4 fF (at most 300)
      capacitance/func/typ: 1 pins over (the same in shift)
    FAIL  antenna      0 of 1 items passed
      nets: 1 nets break an antenna rule: cfg.cfg_fnom[373] on Metal2 at _72591_/B2 (ratio 231.54, at most 200.00)
    FAIL  clocks       16 of 17 items passed
      pending/*: nothing fails under the pending row ces:clocks: remove the row

Against flow_13b's run:

.. list-table::
   :header-rows: 1

   * - item
     - flow_13b
     - flow_14a
   * - setup at slow (endpoints)
     - -1.121 ns (1,005)
     - -1.274 ns (94), 15.23 ns in all
   * - hold at fast (endpoints)
     - -0.102 ns (26)
     - passes at every corner
   * - port-register skew
     - 0.650 ns (25 of 149 over)
     - passes
   * - SRAM DOUT capacitance
     - 32 pins over, 92.6 fF worst
     - passes
   * - SRAM DIN slew
     - 2 pins over, 0.613 ns worst
     - 6 pins over, 0.706 ns worst
   * - antenna
     - passes
     - one net, ratio 231.5

The flow's final report gave the same setup figure (-1.274 ns), so the flow and sign-off now
agree. The worst paths end on four clones of one clock gate whose enable passes through a
``sg13g2_buf_1`` that the ECO's repair placed without its wire, and on ``rx_reorder.e_remain``
behind ECO fanout buffers (runs/flow_14a.rst). The clocks check fails only on its stale
pending row, which is removed. The antenna net is the one that the flow's own check reported
after three rounds of repair in the route and the ECO; the diode that repair places does not
clear it.

Partial run on flow_14b
-----------------------

``signoff run signoff/ces.toml --only slack,electrical,antenna,clocks -j 4`` on flow_14b's
final database and GDS (second ECO round, commit 9d22eb9, whose pending list still held the
clocks row)::

    PASS  antenna      1 of 1 items passed
    OPEN  electrical   17 of 19 items passed
      slew/func/slow: 6 pins over; worst jbuf.g_bank[1].sram.macro/A_DIN[5] 0.7061 ns (at most 0.5952)
    OPEN  slack        38 of 39 items passed
      setup/func/slow: -1.2264 ns, playout.offset_q[31]$_DFF_PN0_/Q to _87464_/GATE; 53 of 35117
      endpoints miss, by 7.052 ns in all
    FAIL  clocks       16 of 17 items passed (the stale pending row only)
    figures: setup_slack_ns=-1.2264 hold_slack_ns=0.053053

The flow's final report of flow_14b read -1.227 ns and TNS -7.053 ns. The second round
cleared the antenna net and the capacitance misses; the setup miss on the four gate enables
and the six SRAM input slews remain.

drc passed in 5,834 s (the SRAMs are the kit's black boxes, not checked inside) and goals
passed (the five workload figures at 100). The run's verdict::

    SIGNOFF FAIL ces (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical

Figures from the record (``runs/signoff.csv``, written by this run): 62,660 cells at
synthesis, cell area 1.978 mm2, wire length 9.75 m (flow_13b 10.2 m), power 84.20 mW
(flow_13b 89.66 mW), setup slack -1.274 ns, hold slack passing.
