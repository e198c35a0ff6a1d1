Daloa-CES integration notes
===========================

Daloa-CES is delivered as one hard block (``ces``) with the framer on its west side and the
switch core on its east side. Its signals use Metal1 to Metal5, its supply pins are on
TopMetal1, and TopMetal2 over the block is free for the chip. The function of the ports is
in the interface specification.

Outline and pin sides
---------------------

The floorplan stage sets the core from the measured cell area at 53% utilization and a 2:1
aspect, and the die adds 9.6 um on the west and east sides and 11.34 um on the north and
south sides. The outline is fixed at RTL freeze. Until then the floorplan stage writes the
outline and every pin position to ``build/flow/floorplan``, and the placement run record in
``runs/`` will give the figures (not recorded yet).

Every pin is 1 um long, lies on the die edge and sits on the routing grid (0.42 um upward on
the west and east edges, 0.48 um across on the south edge). The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins at 12 paths
     - pitch
     - ports
   * - west
     - Metal3
     - 41 (45 at 16 paths, 53 at 24)
     - about 12 um
     - framer buses and recovered-clock enables
   * - east
     - Metal3
     - 78
     - about 6 um
     - ``m_axis_*`` and ``s_axis_*``
   * - south
     - Metal4
     - 22
     - about 16.2 um
     - clocks, resets and scan

Framer-side pin order
~~~~~~~~~~~~~~~~~~~~~

The framer is reused unchanged, so its side of the block is given in full. The west pins
form three groups, listed here from north to south. Within a group the pins follow the order
given, each bus with its most significant bit to the north.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group centred on
     - pins from north to south
   * - the northern logic channel
     - ``fr_rx_valid``, ``fr_rx_path[4:0]``, ``fr_rx_data[7:0]``
   * - the middle SRAM strip
     - ``fr_rclk_en[PATHS-1:0]``
   * - the southern logic channel
     - ``fr_tx_req``, ``fr_tx_path[4:0]``, ``fr_tx_valid``, ``fr_tx_data[7:0]``

Framer bytes thus enter beside the packetizer, playout requests and answers sit beside the
playout path, and the NCO enables lie between them. The groups keep their order and pitch
when the outline changes, and only their centres move with the channels.

Switch-core and south pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the east edge the egress group is centred on the northern channel and the ingress group on
the southern channel. Each runs from north to south as ``tvalid``, ``tready``, ``tlast``,
``tkeep[3:0]`` and ``tdata[31:0]``.

The south pins are spread evenly from 40 um to 380 um east of the core's west edge, below the
west zone, in this order from west to east: ``scan_in[7:0]`` (bit 7 first), ``scan_en``,
``test_mode``, ``core_rst_n``, ``core_clk``, ``ref_clk``, ``ref_rst_n`` and
``scan_out[7:0]`` (bit 7 first).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - at the boundary
   * - ``core_clk``
     - 117.6 MHz (8.5 ns) in function, 25 MHz in shift. Every data port except scan chain 7
       is timed against it.
   * - ``ref_clk``
     - 19.44 MHz (51.44 ns), asynchronous to ``core_clk``, 25 MHz in shift. Only the
       timestamp counter and scan chain 7 use it.
   * - ``core_rst_n``
     - active low, asserted asynchronously, released through the block's own synchronizer.
       It must be low for at least 4 ``core_clk`` cycles.
   * - ``ref_rst_n``
     - as ``core_rst_n``, for at least 2 ``ref_clk`` cycles
   * - ``scan_en``, ``test_mode``
     - static, 0 in function and 1 in shift

No clock is divided or generated inside the block, and no clock leaves it. The external
delays of the interface specification count from the mean clock arrival at the block's
registers. The chip's clock tree must therefore balance the framer and the switch core to
that mean arrival, which the block's Liberty view is to carry as its clock insertion delay.
Each port is assumed to be driven by ``sg13g2_buf_4`` and to carry 20 fF.

The reset pins are bounded inside the block at 8.5 ns to the first synchronizer stage, and
their timing outside is free. The two resets can be used alone or together. The switch
core's egress port must be reset with the engine, because a packet cut by a core reset ends
without ``tlast``.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south, 4.0 um wide, with
a ``VDD`` and ``VSS`` pair every 75.6 um across the core. The chip's TopMetal2 grid is
expected to land on them with vias.

We assume that the chip's TopMetal2 straps cross the block from east to west, alternating
``VDD`` and ``VSS`` every 100 um and centred on the core's height, so that each net has a strap
every 200 um. Each TopMetal2 strap lands with vias on every TopMetal1 strap of its own net where
the two cross. The block's IR-drop check is fed only at these landing points, at the centre of
each TopMetal1 strap. The points are generated from the final database by
``scripts/power_sources.py`` and stand in the ``[power]`` table of the sign-off configuration.

A chip whose TopMetal2 grid is sparser than this, or that lands on only some of the straps,
must repeat the block's drop analysis with its own points.

Static IR drop is shared between the levels because the drops add. The specification's limit
of 3% per rail applies to the block's own drop, from the landing points on TopMetal1 to the
cells and SRAMs. The chip's drop from its supply to the landing points is the chip's share,
and the chip must hold it within whatever remains of its own budget.

Hand-off views
--------------

The block is delivered in two revisions, the base design and the ECO that adds the LOPS
hold. Each revision gets the views below, its routed database and its sign-off results. The
Makefile does not build the views yet.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - view
     - content
     - state
   * - GDS
     - full layout of the block, with the SRAM macros merged
     - not yet built
   * - LEF
     - abstract with the pins above, the supply pins on TopMetal1 and obstructions on
       every layer below TopMetal2
     - not yet built
   * - Liberty
     - port timing of the block at the slow and fast corners, with the clock insertion
       delay
     - not yet built
   * - netlist
     - final Verilog netlist, scan stitched
     - not yet built
   * - SPEF
     - extracted parasitics of the routed block
     - not yet built
   * - SDC
     - the ``func`` and ``shift`` modes
     - not yet built

The mode files source a helper of the sign-off installation to find the mean clock arrival,
so the SDC view must be written out flat, with the reference resolved, before it leaves the
block. The framer-side pin order is handed over with the views as the pin table of the
floorplan stage.
