Size runs at 12 and 16 paths
============================

The planned size is 62,000 cells, the figure in the sign-off limits. The requirements'
estimate of about 31,000 cells, made before the design, was off by half. We measured the
frozen RTL (a6f3a38) at the built 12 paths and at 16 with the flow's own synthesis
(flow/synth.tcl at be54c9e, delay-mapped ABC without buffering, clock gates inferred ahead of
dfflibmap), and by unit with scripts/size_by_unit.tcl (8af3cba), which runs the same steps
with the hierarchy kept. The 16-path run used a copy of the RTL with the parameter's default
changed, as the bench's own 16-path build does. Each synthesis took about a minute.

.. code-block:: sh

   yosys -c flow/synth.tcl                                        # build/flow/synth/cells.txt
   SIZE_OUT=build/size/p12 yosys -c scripts/size_by_unit.tcl      # stat_by_unit.txt

The 12-path netlist is the one flow_13b was built from: its statistics report is identical
to that of flow_13b's synthesis. Sign-off's size check on flow_13b counted it the same way::

    cells        62658 cells (at most 93000), buffers and ties aside; 62000 planned
    synth_cells  62660

.. list-table:: Flat synthesis, 10 SRAMs aside
   :header-rows: 1

   * - ``PATHS``
     - standard cells
     - registers
     - clock gates
     - area with SRAMs, um2
     - earlier RTL (first synthesis)
   * - 12
     - 62,660
     - 16,422
     - 452
     - 2,621,106
     - 59,206
   * - 16
     - 75,014
     - 19,337
     - 559
     - 2,847,713
     - 69,488

From these two points a path costs about 3,090 cells and 730 registers, and about 25,600
cells and 7,700 registers do not scale with the path count. 24 paths would give about 99,700
cells, over the size check's 93,000. 12 paths stays the built setting. No function was
removed to reach a size.

.. list-table:: By unit, hierarchy kept, SRAMs aside
   :header-rows: 1

   * - unit
     - cells, 12
     - registers, 12
     - clock gates, 12
     - cells, 16
     - registers, 16
   * - ``ces_cfg``
     - 14,115
     - 4,484
     - 201
     - 17,308
     - 5,480
   * - ``ces_playout``
     - 12,860
     - 1,998
     - 50
     - 17,311
     - 2,582
   * - ``ces_jbuf``
     - 8,817
     - 3,245
     - 32
     - 8,810
     - 3,245
   * - ``ces_pktz``
     - 7,998
     - 2,784
     - 87
     - 10,546
     - 3,547
   * - ``ces_pi``
     - 6,697
     - 1,166
     - 24
     - 8,067
     - 1,438
   * - ``ces_nco``
     - 4,967
     - 812
     - 12
     - 6,656
     - 1,072
   * - ``ces_rx_reorder``
     - 3,828
     - 526
     - 11
     - 4,027
     - 572
   * - ``ces_rx_parse``
     - 2,393
     - 674
     - 15
     - 2,710
     - 678
   * - ``ces_tx_build``
     - 2,346
     - 609
     - 20
     - 2,506
     - 600
   * - ``ces_tsu``
     - 780
     - 166
     - 0
     - 780
     - 166
   * - core reset synchronizer and top level
     - 10
     - 2
     - 0
     - 10
     - 2
   * - sum
     - 64,811
     - 16,466
     - 452
     - 78,731
     - 19,382

The sums run 3.4% (12 paths) and 5.0% (16 paths) above the flat counts, because constants and
shared terms are not optimized across unit boundaries when the hierarchy is kept. The flat
count is the size of the block. The unit counts show where the cells are and how each unit
scales.

The earlier counts (59,206 and 69,488) came from the first synthesis, before the RTL freeze.
They are kept in the table for comparison and are not the block's size. The pending row that
set the planned size against the requirements' estimate is removed, because the planned size
is the measured one.

With the row removed, ``signoff run signoff/ces.toml --only size`` on 7af3acf passed::

    PASS  size         2 of 2 items passed, 11 s
    figures: synth_cells=62660
