Daloa-CES integration notes
===========================

Daloa-CES is delivered as one hard block (``ces``) with the framer on its west side and the
switch core on its east side. Its signals use Metal1 to Metal5, its supply pins are on
TopMetal1, and TopMetal2 over the block is free for the chip. The function of the ports is
in the interface specification. The block is built with 12 paths (``PATHS``), and every
figure below is for that size.

The figures in these notes come from the routed base design of run flow_14c (final database,
its slow and fast SPEF and the hand-off views written from it) unless another run is named.
flow_14c is release 1.0's base design, signed off with its ECO revision. In the flow's final
report it meets setup and hold at sign-off's corners, with a worst slack of +0.122 ns for
setup and +0.050 ns for hold.

Release 1.1, which lowers the block's power, is in progress and not signed off. Its clock tree
uses smaller buffers. In its candidate run flow_16b the mean register clock arrival at the slow
corner is 0.103 ns later than in flow_14c for ``core_clk`` and 0.754 ns later for ``ref_clk``,
and the ports' clock-to-output and setup arcs move with it. Apart from the next section, every
figure and view in these notes stays release 1.0's until a 1.1 run is signed off and its
hand-off is refreshed. The chip should integrate release 1.0.

Release 1.1 candidate (flow_16b)
--------------------------------

flow_16b is not signed off, and the chip should still integrate release 1.0. Its hand-off
views, built by ``make handoff-views``, are not committed, so the views under ``handoff/`` stay
flow_14c's. In the flow's final report flow_16b meets setup and hold at sign-off's corners, with
a worst slack of +0.139 ns for setup and +0.041 ns for hold. If release 1.1 is signed off on
flow_16b, the chip will see the changes below.

The register clock arrival is read as in Clock insertion delay, from the clock arrival reports
of flow_16b's hand-off views. flow_16b has 16,366 ``core_clk`` registers (16,357 in flow_14c)
and 65 ``ref_clk`` registers. The ``ref_clk`` arrival more than doubles at every corner.

.. list-table:: Register clock arrival from the block's clock pins (ns)
   :header-rows: 1
   :widths: 22 14 32 32

   * - corner
     - clock
     - flow_16b, min, mean, max
     - flow_14c, min, mean, max
   * - slow_1p08V_125C
     - ``core_clk``
     - 2.474, 2.786, 3.081
     - 2.468, 2.683, 2.961
   * - typ_1p20V_25C
     - ``core_clk``
     - 1.577, 1.781, 1.977
     - 1.620, 1.771, 1.971
   * - fast_1p32V_m40C
     - ``core_clk``
     - 1.073, 1.207, 1.363
     - 1.123, 1.238, 1.397
   * - slow_1p08V_125C
     - ``ref_clk``
     - 1.201, 1.276, 1.376
     - 0.511, 0.522, 0.547
   * - typ_1p20V_25C
     - ``ref_clk``
     - 0.765, 0.817, 0.896
     - 0.340, 0.349, 0.365
   * - fast_1p32V_m40C
     - ``ref_clk``
     - 0.512, 0.555, 0.616
     - 0.244, 0.252, 0.263

The port arcs below are printed by ``scripts/liberty_arcs.py`` from flow_16b's Liberty views
and from the committed views of flow_14c, read as in Port timing. On the committed views the
script gives the table of Port timing to the last digit. The setup of both input groups rises
by 0.11 to 0.29 ns, and the latest clock-to-output at the slow corner by up to 0.41 ns. The
framer byte of the example in Port timing would reach the pin at 8.286 ns against a required
9.857 ns, a margin of 1.571 ns (1.965 ns in flow_14c).

.. list-table:: Port arcs in the Liberty views of flow_16b, with flow_14c in parentheses (ns)
   :header-rows: 1
   :widths: 24 18 20 19 19

   * - ports
     - arc
     - slow
     - typical
     - fast
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - setup, hold
     - 1.136, 1.724 (1.002, 1.705)
     - 0.578, 1.123 (0.471, 1.159)
     - 0.305, 0.761 (0.199, 0.818)
   * - ``fr_rx_*``, ``fr_tx_req``, ``fr_tx_path``
     - setup, hold
     - -1.357, 1.796 (-1.648, 1.814)
     - -0.922, 1.152 (-1.107, 1.239)
     - -0.669, 0.784 (-0.793, 0.892)
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - clock-to-output, min to max
     - 3.381 to 4.042 (3.155 to 3.672)
     - 2.140 to 2.544 (2.057 to 2.350)
     - 1.439 to 1.706 (1.422 to 1.591)
   * - ``fr_tx_valid``, ``fr_tx_data``
     - clock-to-output, min to max
     - 3.528 to 3.651 (3.281 to 3.417)
     - 2.276 to 2.350 (2.167 to 2.247)
     - 1.567 to 1.609 (1.517 to 1.565)
   * - ``fr_rclk_en``
     - clock-to-output, min to max
     - 3.366 to 3.874 (3.268 to 3.462)
     - 2.124 to 2.447 (2.125 to 2.235)
     - 1.430 to 1.654 (1.467 to 1.547)

With every clock pin driven by ``sg13g2_buf_4``, ``make check-clocks`` on flow_16b's final
database reads the arrivals and SRAM clock offsets below and passes. It covers the slow and
fast corners only. flow_16b's slow Liberty view gives a minimum ``core_clk`` tree path of
1.780 ns (1.643 ns in flow_14c).

.. list-table:: ``make check-clocks`` on flow_16b, with flow_14c in parentheses (ns)
   :header-rows: 1
   :widths: 16 30 24 30

   * - corner
     - ``core_clk`` registers, min, mean, max
     - ``ref_clk`` registers, min, mean, max
     - SRAM clock pins ahead of the register mean
   * - slow_1p08V_125C
     - 2.659, 2.971, 3.266 (2.654, 2.869, 3.147)
     - 1.442, 1.517, 1.617
     - 0.773 to 1.006 (0.78 to 1.04)
   * - fast_1p32V_m40C
     - 1.127, 1.261, 1.417 (1.177, 1.293, 1.452)
     - 0.578, 0.621, 0.682
     - 0.276 to 0.421 (0.29 to 0.47)

``make metal-density`` on flow_16b's GDS gives the figures below. The block still carries no
fill, and every layer is under the kit's minimum given in Metal density. Over the die no layer
differs from flow_15a's by more than 0.3 points.

.. list-table:: Metal density of flow_16b's GDS
   :header-rows: 1

   * - layer
     - over the die
     - 800 um windows, min to max
   * - Metal1
     - 27.95%
     - 25.54 to 32.43%
   * - Metal2
     - 18.37%
     - 14.09 to 22.42%
   * - Metal3
     - 26.68%
     - 19.87 to 32.38%
   * - Metal4
     - 15.51%
     - 9.38 to 20.27%
   * - Metal5
     - 14.41%
     - 6.14 to 29.06%
   * - TopMetal1
     - 10.37%
     - 10.35 to 10.95%
   * - TopMetal2
     - none
     - none

The scan chains of flow_16b's final netlist hold 2,338 registers each on chains 0 to 6 and 65
on chain 7, and ``make check-scan`` shifted 256 bits through each with no mismatch.

Outline and pin sides
---------------------

The outline was fixed at RTL freeze from the measured cell area at 53% utilization and a 2:1
aspect. The core is 3,292.80 x 1,648.08 um, and the die adds 9.6 um on the west and east
sides and 11.34 um on the north and south sides, so the block is 3,312.00 x 1,670.76 um with
its origin at the south-west corner.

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
playout path, and the NCO enables lie between them. In flow_14c they lie as follows.

.. list-table:: West pins in flow_14c, north to south
   :header-rows: 1
   :widths: 12 38 14 36

   * - order
     - pins
     - layer
     - pin centres, y in um (x = 0.5 um)
   * - 1 to 14
     - ``fr_rx_valid``, ``fr_rx_path[4:0]``, ``fr_rx_data[7:0]``
     - Metal3
     - 1,277.640 down to 1,121.400
   * - 15 to 26
     - ``fr_rclk_en[11:0]``
     - Metal3
     - 901.320 down to 769.440
   * - 27 to 41
     - ``fr_tx_req``, ``fr_tx_path[4:0]``, ``fr_tx_valid``, ``fr_tx_data[7:0]``
     - Metal3
     - 555.240 down to 387.240

Each pin is 0.2 um wide and 1 um long. Neighbours are 11.76 or 12.18 um apart, because each
pin is snapped to the 0.42 um Metal3 track from a 12 um pitch. The pin table of the hand-off
(``framer_pins.txt``) lists every pin with its order, layer and centre. It is written from
the final database by ``scripts/check_pin_order.py``, which also holds the pins to the
intended order, and ``make handoff-check`` compares the committed table with the database row
by row. ``make handoff-check-fault`` swaps ``fr_rx_data[3]`` and ``fr_rx_data[4]`` in a copy of
the table, and the comparison fails on both rows.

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
registers. The chip's clock tree must therefore clock the framer and the switch core at that
mean arrival, that is, later than the block's clock pins by the insertion delay below.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

We read each register's rising clock arrival in flow_14c's final database, with the final
SPEF of the corner (the nominal extraction at the typical corner), and took it midway between
its early and late path, which removes the derates. The table gives the arrival from the
clock pin of the block, as the Liberty views carry it (written by ``make handoff``, each corner
in a session of its own, with the pins driven ideally).

.. list-table:: Register clock arrival from the block's clock pins, flow_14c
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - corner
     - clock
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
   * - slow_1p08V_125C
     - ``core_clk``
     - 16,357
     - 2.468
     - 2.683
     - 2.961
   * - typ_1p20V_25C
     - ``core_clk``
     - 16,357
     - 1.620
     - 1.771
     - 1.971
   * - fast_1p32V_m40C
     - ``core_clk``
     - 16,357
     - 1.123
     - 1.238
     - 1.397
   * - slow_1p08V_125C
     - ``ref_clk``
     - 65
     - 0.511
     - 0.522
     - 0.547
   * - typ_1p20V_25C
     - ``ref_clk``
     - 65
     - 0.340
     - 0.349
     - 0.365
   * - fast_1p32V_m40C
     - ``ref_clk``
     - 65
     - 0.244
     - 0.252
     - 0.263

Sign-off drives every port with ``sg13g2_buf_4``, and that buffer adds 0.186 ns to
``core_clk`` and 0.236 ns to ``ref_clk`` at the slow corner. With it, ``make check-clocks`` on
flow_14c's final database reads a ``core_clk`` register arrival of 2.654, 2.869 and 3.147 ns
(min, mean, max) at the slow corner and 1.177, 1.293 and 1.452 ns at the fast corner. The
same reading on that database with the typical Liberty files and the nominal extraction gives
a mean of 1.875 ns at the typical corner, in an OpenROAD session outside ``make``. Sign-off
times the port budgets against these mean arrivals. The chip must use its own driver's delay
in place of the buffer's.

The ``core_clk`` pin also feeds the ten SRAMs, whose clock pins are taken from the tree
0.78 to 1.04 ns ahead of the register mean at the slow corner and 0.29 to 0.47 ns ahead at
the fast corner (``make check-clocks``, flow_14c). The Liberty views therefore give a minimum
clock tree path of 1.643 ns at the slow corner, below the earliest register.

Port timing
~~~~~~~~~~~

The budgets of the interface specification hold at the block's pins under these
assumptions, which the sign-off modes carry:

* every external delay counts from the mean register arrival of the port's clock, not from
  the clock pin
* the minimum input and output delay is 0 ns against that arrival
* every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF
* the clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5% derates on cells
  and wires
* ``scan_en`` and ``test_mode`` are static, and both resets are asynchronous

The Liberty views give the block's side of each port against the rising edge of its clock
at the block's pin. The table gives the worst figures of each group over rising and falling
data, read from the views of flow_14c. Clock-to-output is interpolated at 20 fF.

.. list-table:: Port arcs in the Liberty views of flow_14c (ns)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - ports
     - arc
     - slow
     - typical
     - fast
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - setup, hold
     - 1.002, 1.705
     - 0.471, 1.159
     - 0.199, 0.818
   * - ``fr_rx_*``, ``fr_tx_req``, ``fr_tx_path``
     - setup, hold
     - -1.648, 1.814
     - -1.107, 1.239
     - -0.793, 0.892
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - clock-to-output, min to max
     - 3.155 to 3.672
     - 2.057 to 2.350
     - 1.422 to 1.591
   * - ``fr_tx_valid``, ``fr_tx_data``
     - clock-to-output, min to max
     - 3.281 to 3.417
     - 2.167 to 2.247
     - 1.517 to 1.565
   * - ``fr_rclk_en``
     - clock-to-output, min to max
     - 3.268 to 3.462
     - 2.125 to 2.235
     - 1.467 to 1.547

For example, a framer byte launched at the mean arrival (2.683 ns at the slow corner) with
the full 5.5 ns budget reaches the pin 8.183 ns after the clock pin's edge, and the view
requires it by 8.5 + 1.648 = 10.148 ns. The views are written from the ``func`` mode only.

Reset protocol
~~~~~~~~~~~~~~

The two resets can be used alone or together and in any order. The interface
specification (Resets at the ports) gives the ports' behaviour in reset cycle by cycle, and
the chip must keep to the following:

* Each reset stays low for at least the length in the table above, with its own clock
  running, because release goes through a two-flop synchronizer on that clock.
* If edge ``k`` is the first to sample ``core_rst_n`` high, ``s_axis_tready`` is 1 from
  cycle ``k + 2``, and a framer request or byte is accepted from cycle ``k + 1``.
* A reference reset alone stops no port. The timebase goes invalid, and recovery events are
  dropped until it is valid again.
* The switch core's egress port must be reset with the engine, because a packet cut by a core
  reset ends without ``tlast``.
* Templates must be written again after a core reset, because the template SRAM is not
  cleared.
* In scan shift the reset synchronizers are bypassed, and both resets must be held high.

The reset pins are bounded inside the block at 8.5 ns to the first synchronizer stage, and
their timing outside is free.

Scan
----

The block is full scan with eight chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 hold the ``core_clk`` registers and chain 7 the ``ref_clk``
registers, so no chain mixes clocks. The registers are stitched after global placement in
placement order, and no chain inverts.

.. list-table:: Scan chains of flow_14c
   :header-rows: 1
   :widths: 8 14 10 34 34

   * - chain
     - clock
     - length
     - first register (at ``scan_in``)
     - last register (at ``scan_out``)
   * - 0
     - ``core_clk``
     - 2,336
     - ``core_reset_sync.first_stage``
     - ``jbuf.capture[212]``
   * - 1
     - ``core_clk``
     - 2,337
     - ``jbuf.g_bank[3].entry_data[156]``
     - ``cfg.count_value[545]``
   * - 2
     - ``core_clk``
     - 2,337
     - ``cfg.read_data[20]``
     - ``jbuf.capture[422]``
   * - 3
     - ``core_clk``
     - 2,336
     - ``jbuf.g_bank[6].entry_data[101]``
     - ``cfg.exec_read[5]``
   * - 4
     - ``core_clk``
     - 2,337
     - ``cfg.decode_register[23]``
     - ``pktz.g_write[5].entry_word[31]``
   * - 5
     - ``core_clk``
     - 2,337
     - ``pktz.g_write[2].entry_word[31]``
     - ``rx_parse.header_q[24]``
   * - 6
     - ``core_clk``
     - 2,337
     - ``rx_parse.header_q[56]``
     - ``jbuf.g_bank[2].entry_data[255]``
   * - 7
     - ``ref_clk``
     - 65
     - ``tsu.ref_reset_sync.second_stage``
     - ``tsu.count_gray[11]``

The full order of each chain is the one that ``make check-scan`` traces from the final
netlist. In the ECO revision the new ``lops_hold`` register joins one of the ``core_clk``
chains, which then grows by one, and the ECO revision's chain file gives which.

Shift protocol:

* Hold ``test_mode`` at 1 and both resets high for the whole test, and ``scan_en`` at 1
  while shifting. Every clock gate is open while ``scan_en`` is 1.
* Run ``core_clk`` and ``ref_clk`` in phase at 25 MHz (40 ns). The tester has 10 ns of each
  period for every data port, input and output, against the clock of the chain or register
  behind the port.
* Set up each chain's next bit on ``scan_in[n]`` before every rising edge. The bit that edge
  ``j`` shifts in appears on ``scan_out[n]`` after edge ``j + length - 1``, so a chain is
  loaded and unloaded in ``length`` edges.

On flow_14c's final netlist, ``make check-scan`` traced every chain complete with the
lengths above and shifted 256 random bits through each with no mismatch.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south, 4.0 um wide, with
a ``VDD`` and ``VSS`` pair every 75.6 um across the core. In flow_14c there are 43 ``VDD``
straps, centred from x = 61.0 to 3,236.2 um, and 44 ``VSS`` straps, centred from x = 23.2 to
3,274.0 um, each running from about y = 11 um to y = 1,660 um. The chip's TopMetal2 grid is
expected to land on them with vias. The gate netlist with supply pins connects every cell and
SRAM to ``VDD`` and ``VSS`` (the SRAMs' ``VDDARRAY!`` to ``VDD``), and the block has no other
supply.

We assume that the chip's TopMetal2 straps cross the block from east to west, alternating
``VDD`` and ``VSS`` every 100 um and centred on the core's height, so that each net has a strap
every 200 um. Each TopMetal2 strap lands with vias on every TopMetal1 strap of its own net where
the two cross. The block's IR-drop check is fed only at these landing points, at the centre of
each TopMetal1 strap. The points are generated from the final database by
``scripts/power_sources.py`` and stand in the ``[power]`` table of the sign-off configuration.

The ``VDD`` rows lie at y = 85.38 um and every 200 um above it up to 1,485.38 um, and the
``VSS`` rows at y = 185.38 um and every 200 um up to 1,585.38 um. That gives 344 landing
points on ``VDD`` and 352 on ``VSS``. flow_14c keeps the grid and straps of flow_14a. Fed at
these points, the static drop in the sign-off run of flow_14a was 0.722 mV (0.060%) on ``VDD``
and 0.969 mV (0.081%) on ``VSS``, with the power of the bench's workload at the typical corner
(84.2 mW). The drop of flow_14c's own sign-off run will replace these figures. A sign-off run
on flow_14c's final database that did not include the drop check read 84.21 mW for the same
workload and corner.

A chip whose TopMetal2 grid is sparser than this, or that lands on only some of the straps,
must repeat the block's drop analysis with its own points.

Static IR drop is shared between the levels because the drops add. The specification's limit
of 3% per rail applies to the block's own drop, from the landing points on TopMetal1 to the
cells and SRAMs. The chip's drop from its supply to the landing points is the chip's share,
and the chip must hold it within whatever remains of its own budget.

ECO revision
------------

The late change holds a path's integrator while that path is in loss of packet
synchronization (LOPS), so that the events around a loss do not wind the integrator up. One
configuration bit switches it for all paths: ``lops_hold``, bit 16 of the global register
``GAINS``, with a reset value of 0. In the base design the bit reads 0 and writes to it are
ignored. In the ECO revision it is written and read back with ``KP`` and ``KI``, and with the
bit at 0 the ECO revision behaves as the base design cycle for cycle. The specification (Late
change) gives which events are held.

The ECO revision waits on the utility customer's holdover conformance approval, so both
revisions are delivered and the chip can take either. The ECO is a script on the base's
routed database that adds one register (``lops_hold``) and about 60 gates, and it keeps the
base's ports and pins, which ``make handoff-check`` confirms by holding each revision's pin
table to its own database. Software may set ``lops_hold`` on either revision, since the base
design ignores it. No routed database of the ECO revision has been handed off yet.

Hand-off views
--------------

``make handoff`` gathers each revision in a folder of its own (``build/handoff/base`` and
``build/handoff/eco``) from that revision's final stage and sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - view
     - file in the revision's folder
     - made by
   * - database
     - ``layout/ces.odb``
     - the final stage
   * - GDS
     - ``layout/ces.gds``
     - the GDS merge of the final DEF with the kit's cell and SRAM layouts
   * - netlist
     - ``netlist/ces.v``, without supply pins
     - the final stage, scan stitched, filler cells left out
   * - netlist with supplies
     - ``netlist/ces_power.v``
     - ``write_verilog -include_pwr_gnd`` on the final database, filler cells left out
   * - parasitics
     - ``parasitics/ces_slow.spef``, ``parasitics/ces_fast.spef``
     - the final stage, at sign-off's RC corners (maximum RC for slow, minimum for fast)
   * - constraints
     - ``constraints/ces_func_slow.sdc``, ``ces_func_typ.sdc``, ``ces_func_fast.sdc`` and
       ``ces_shift_slow.sdc``, ``ces_shift_typ.sdc``, ``ces_shift_fast.sdc``
     - ``scripts/handoff_sdc.tcl`` on the final database, one mode and corner per session
   * - LEF
     - ``lef/ces.lef``
     - ``write_abstract_lef``, with every layer that the block uses (Metal1 to TopMetal1)
       obstructed over the whole outline
   * - Liberty
     - ``lib/ces_slow_1p08V_125C.lib``, ``ces_typ_1p20V_25C.lib``, ``ces_fast_1p32V_m40C.lib``
     - ``write_timing_model`` from the ``func`` mode, each corner in a session of its own
   * - clock arrivals
     - ``clocks/clock_arrival_CORNER.rpt``
     - the Liberty sessions (the figures of Clock insertion delay)
   * - framer pin order
     - ``framer_pins.txt``
     - ``scripts/check_pin_order.py`` on the final database
   * - sign-off results
     - ``signoff/report.json``
     - the revision's sign-off run

Each Liberty view is written in an OpenROAD session that holds only that corner's Liberty
files, the standard cells' and both SRAMs' (the SRAMs' fast view is the kit's
fast_1p32V_m55C, as in the flow). With several corners in one session, the fast view would
take the slow corner's delays. The views are written with the ports driven ideally, because
``write_timing_model`` adds an input's driving cell to every arc from that input, the clock
pins' included. The obstruction on TopMetal1 covers the supply pins too, so the chip joins
them from TopMetal2 with vias only.

The project's mode files (``constraints/``) source the sign-off installation's
clock-arrival helper, which takes the register nearest the mean clock arrival as the
reference of every port budget, so the chip cannot read them. The hand-off constraints are
plain SDC with the same clocks, uncertainties, case analysis, exceptions, derates, drivers
and loads, one flat file per mode and corner. Each input delay is the budget plus that
register's clock arrival in the final database with the corner's SPEF, and each output delay
the budget less it. The late arrival is taken for ``-max`` and the early one for ``-min``, and
each file names the register and both arrivals. A mode whose files
came out the same at every corner would keep one ``ces_MODE.sdc``. Each plain file is then
read alone on the same database and corner, and every port's arrival (inputs) or required
time (outputs) must match the mode file's within 1 ps (``scripts/check_handoff_sdc.tcl``).
``make handoff-sdc HANDOFF_FINAL=FOLDER`` writes and checks the files for any final folder,
and ``make handoff-sdc-fault`` shows the check failing on a switch-core budget without the
clock arrival and on the fast corner's file read at the slow corner. Neither has been run on
a final database of the block yet, and the committed constraints under ``handoff/`` stay the
copies of the mode files until the next ``make handoff-refresh``. The chip times the block
from the Liberty views.

The text views that rebuild exactly (constraints, pin table, LEF and Liberty) are also
committed under ``handoff/base`` (and ``handoff/eco`` once the ECO revision is routed).
Sign-off compares them with the views just built (``[[rebuilt]]`` in the sign-off
configuration), and ``make signoff`` builds the base views before it runs. The manifest
``handoff/manifest.csv``, written by ``scripts/handoff_manifest.py``, lists every file of each
revision's folder but its logs with its size, SHA-256, the run it came from and its source,
and ``make handoff-check`` holds the built folders to it (a copy with a wrong size fails in
``make handoff-check-fault``). After a new
final run, ``make handoff-refresh HANDOFF_RUN=NAME HANDOFF_ECO_RUN=NAME`` builds both folders
again, replaces the committed views and rewrites the manifest, and ``HANDOFF_REVISIONS=base``
limits it to the base design. ``HANDOFF_FLOW`` and ``HANDOFF_SIGNOFF`` (``HANDOFF_ECO_FLOW`` and
``HANDOFF_ECO_SIGNOFF``) point it at another flow folder and sign-off report, and
``HANDOFF_FINAL`` (``HANDOFF_ECO_FINAL``) at the final stage's folder alone.

The committed Liberty views are those of flow_14c. The constraints, LEF and pin table built
from flow_14c are identical to the committed ones of flow_14b. The manifest still describes
the folder built from flow_14b, with the report of flow_14b's partial sign-off run, and will be
rewritten from flow_14c with the report of its sign-off run. Until that run passes, the base
design is not signed off, and neither revision is ready for tape-out from these views.

Metal density
-------------

Sign-off does not check metal density, and the block carries no metal fill, so the chip's
fill pass must bring every layer over the block within the kit's density rules (SG13G2
layout rules, sections 5.16, 5.17, 5.18, 5.22 and 5.25). ``make metal-density
DENSITY_GDS=...`` measures each layer of a GDS over the die and over 800 um windows stepped
by 400 um. The figures below are flow_15a's GDS (a release 1.1 trial with release 1.0's
placement and routing rules), since release 1.0's GDS was not measured. Every layer is under
the kit's minimum.

.. list-table::
   :header-rows: 1

   * - layer
     - over the die
     - 800 um windows, min to max
     - kit's rule
   * - Metal1
     - 27.96%
     - 25.07 to 32.40%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 18.47%
     - 14.71 to 22.35%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 26.75%
     - 20.55 to 31.79%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 15.27%
     - 9.15 to 20.18%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 14.38%
     - 6.66 to 27.89%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 10.37%
     - 10.35 to 10.95%
     - 25 to 70%
   * - TopMetal2
     - none
     - none
     - 25 to 70% (the chip's layer over the block)
