Power budget of release 1.0 (flow_14c rebuilt)
===============================================

Release 1.0's sign-off power is 84.21 mW at the typical corner on the bench workload. The goal
of release 1.1 is 75.8 mW or less for both revisions. This table sets what is tried.

The build folder of flow_14c was lost with its machine, so flow_14c was rebuilt from release
1.0's committed files. Synthesis, the tree stage, global route and detailed route came out on
flow_14a's and flow_14c's figures to the picosecond (detailed route -1.014 / -265.812 ns,
hold +0.033 ns). Its routed database, before the ECO stage, was taken through the final stage
(``FINAL_INPUT=build/flow/route/ces.odb FLOW_BUILD=build/early``) and read by sign-off's power
check alone (``signoff run ... --only power``), which gave 84.185 mW. The ECO's three rounds
add the remaining 0.02 mW of the released figure.

``scripts/power_budget.py`` splits sign-off's ``power/instances.tsv`` by class of cell. Clock
cells are found by walking the clock nets from the ports, and registers are free or gated by
whether a clock gate lies on their clock path. ``scripts/cell_origin.py`` gives the stage that
first held each cell, for the cells that no synthesis made.

.. list-table:: Sign-off power of release 1.0's routed database, by class (84.185 mW)
   :header-rows: 1

   * - class
     - cells
     - mW
   * - tile trees (free clock buffers below the taps)
     - 1,249
     - 32.227
   * - clock trunk and tile taps
     - 95
     - 2.651
   * - balance cells and SRAM clock taps
     - 762
     - 2.432
   * - dummy loads of the tree builder
     - 1,360
     - 0.694
   * - clock gates
     - 1,040
     - 2.002
   * - gated subtrees (buffers behind the gates)
     - 4,244
     - 2.097
   * - free registers
     - 3,845
     - 20.338
   * - gated registers
     - 12,577
     - 7.565
   * - SRAMs
     - 10
     - 4.610
   * - logic from synthesis
     - 45,784
     - 3.993
   * - repair buffers
     - 20,351
     - 5.462
   * - hold cells
     - 558
     - 0.085
   * - SRAM pin drivers
     - 608
     - 0.029
   * - antenna diodes, tie cells
     - 574, 1,469
     - 0.000

Free registers by unit: cfg 909 (4.574 mW), jbuf 727 (3.338), nco 384 (3.018), playout 530
(2.577), pi 348 (2.150), rx_reorder 254 (1.248), top level 216 (1.192), rx_parse 125
(0.752), pktz 128 (0.656), tx_build 89 (0.442), tsu 133 (0.381). A free register draws 5.29 uW
on average and a gated one 0.60 uW.

Of the repair buffers, 19,185 (5.19 mW) were put in by timing-driven global placement
(``place*``, 11,916 of them ``sg13g2_buf_1``), 693 by placement's repair of long wires
(``wire*``, 0.21 mW), and fewer than 800 by the tree stage, global route and port buffering.
The hold cells are 346 from the tree stage and 212 from global route.

What the table chose
--------------------

* The free clock tree (tile trees, trunk, taps, dummy loads and balance cells) draws 38.0 mW,
  45% of the total. Its tile trees are ``sg13g2_buf_16`` throughout. This is tried first,
  at the tree stage (runs/clock_power_15a.rst).
* Free registers draw 20.3 mW. Those that hold their value in most cycles of the workload
  can be gated in the RTL (runs/register_activity.rst).
* The 19,185 buffers of timing-driven placement draw 5.2 mW. They were sized on the wires of a
  placement still in progress, and whether they are needed at the final placement is not
  checked yet.
* Hold cells, SRAM drivers, antenna diodes and logic sizing together draw about 4 mW, so
  recovery there cannot reach the goal alone.
