Daloa-CES integration notes
===========================

Daloa-CES is delivered as one hard block (``ces``) with the framer on its west side and the
switch core on its east side. Its signals use Metal1 to Metal5, its supply pins are on
TopMetal1, and TopMetal2 over the block is free for the chip. The function of the ports is
in the interface specification. The block is built with 12 paths (``PATHS``), and every
figure below is for that size.

These notes are for release 1.3. Its RTL, constraints, outline, pins and ports are those of
release 1.2, whose RTL mended one packetizer defect. The packetizer holds each path's
first-byte timestamp in a start register of its own (12 x 32 flops behind their own clock
gates) and judges every payload at the end of its first word against the halves as they are
then, so the per-half taken flags are gone. Release 1.3 changes only the base design's layout.
The flow places an ``sg13g2_antennanp`` diode beside every SRAM input and every gate that an
SRAM output drives. The diodes go in at the global-route stage, ahead of the first global
route, so that the routes, their repair and the ECO rounds see them, and a second pass after
the retap stage gives a diode to every such pin that the ECO rounds moved onto a new net.

The base design of release 1.3 is run flow_20a, ``make gds`` at 1f833f8, and it is signed off.
The stages from synthesis to the clock tree kept their input stamps, so their databases are
release 1.2's (flow_18b), and the global-route stage and every stage after it ran again, the
retap stage included. flow_20a holds 3,474 SRAM pin diodes (3,318 placed at global route and
156 after the retap). The base figures come from flow_20a (final database, its slow and fast
SPEF and the hand-off views written from it) unless another run is named. In the flow's final
report flow_20a meets setup and hold at sign-off's three corners with a worst slack of
+0.013 ns for setup (the scan enable's 8.5 ns max delay to a clock gate, flow_18b: +0.137 ns)
and +0.062 ns for hold (flow_18b: +0.055 ns). The release run on flow_20a passed 31 checks and
ended in ``SIGNOFF PASS ces: 31 passed`` (frozen, levels and faults do not apply), with a worst
setup slack of +0.062 ns and a worst hold slack of +0.063 ns, and its figures are quoted below.
The project's own clock check passes on flow_20a (see Clock insertion delay).

The ECO revision's signed-off layout and hand-off remain release 1.2's, run eco_layout_18b
(``make eco-layout`` on flow_18b's final database). A chip that takes the ECO revision takes
release 1.2's ECO views. Of eco_layout_18b, the figures below are those of its layout stage's
log, its final database (clock check, scan trace, pin table), its record run, its hand-off
views (clock arrivals, Liberty arcs, plain SDC), its power and drop run at the landing points
(see Power) and its GDS (metal density). Its release run ended in ``SIGNOFF PASS ces_eco: 33
passed``.

Release 1.2's GDS (flow_18b) broke the kit's antenna rule at five gates inside jitter-buffer
banks 1, 3 and 7, up to a ratio of 253.4 on Metal4 against 200, counting the metal inside the
SRAMs. Sign-off does not see these. eco_layout_18b's GDS was not run through ``make
antenna-strict`` and is expected to hold the same five. With the diodes, ``make
antenna-strict`` passes on flow_20a's GDS with a highest ratio of 201.59, 0 items over 220 and
40 items between 200 and 220, which the check lets stand. They are eight gates counted on each
layer from Metal3 up, six at the core's west edge near y = 900 um and two at (2095.6, 368) um,
and none lies at an SRAM.

The ECO layout on flow_20a, run eco_layout_20a (``make eco-layout`` at 1f833f8 on flow_20a's
final database), is not released. Its GDS passes ``make antenna-strict`` with the same figures
as flow_20a's, but its release run ended in ``SIGNOFF FAIL ces_eco (not signed off): 32 passed;
failed: parasitics``, because at each of the three corners the extraction left one loaded net,
``sram_dout_508_net51177``, with no or partial parasitics. Its figures are in the run notes
"ECO revision on flow_20a (eco_layout_20a)" and "Release runs on flow_20a and eco_layout_20a".

A chip that integrated release 1.2 finds what moved in Changes from release 1.2, and one that
integrated release 1.1 in Changes from release 1.1.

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
playout path, and the NCO enables lie between them. In flow_20a they lie as follows, exactly
as in releases 1.0 to 1.2. The pin table that ``make handoff-views`` wrote from its final
database is the same file as flow_18b's, and so is eco_layout_18b's.

.. list-table:: West pins in flow_20a and eco_layout_18b, north to south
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

We read each register's rising clock arrival in the final database, with the final SPEF of
the corner (the nominal extraction at the typical corner), and took it midway between its
early and late path, which removes the derates. The table gives the arrival from the clock
pin of the block, as the Liberty views carry it (written by ``make handoff-views``, each
corner in a session of its own, with the pins driven ideally). The ECO revision has one
``core_clk`` register more (``lops_hold``). Its arrivals come from the views of
eco_layout_18b, built by ``make handoff-views HANDOFF_REVISIONS=eco``.

.. list-table:: Register clock arrival from the block's clock pins (ns)
   :header-rows: 1
   :widths: 20 14 18 24 24

   * - corner
     - clock
     - registers, base / ECO
     - flow_20a, min, mean, max
     - eco_layout_18b, min, mean, max
   * - slow_1p08V_125C
     - ``core_clk``
     - 16,735 / 16,736
     - 2.640, 2.958, 3.234
     - 2.522, 2.842, 3.160
   * - typ_1p20V_25C
     - ``core_clk``
     - 16,735 / 16,736
     - 1.709, 1.918, 2.130
     - 1.602, 1.816, 2.056
   * - fast_1p32V_m40C
     - ``core_clk``
     - 16,735 / 16,736
     - 1.177, 1.318, 1.497
     - 1.084, 1.230, 1.424
   * - slow_1p08V_125C
     - ``ref_clk``
     - 65 / 65
     - 1.263, 1.553, 1.715
     - 1.228, 1.570, 1.772
   * - typ_1p20V_25C
     - ``ref_clk``
     - 65 / 65
     - 0.788, 0.973, 1.084
     - 0.765, 0.988, 1.125
   * - fast_1p32V_m40C
     - ``ref_clk``
     - 65 / 65
     - 0.521, 0.644, 0.728
     - 0.504, 0.656, 0.756

Sign-off drives every port with ``sg13g2_buf_4``, and at the slow corner that buffer adds
about 0.28 ns to ``core_clk`` and 0.28 ns to ``ref_clk`` on flow_20a. With it, ``make
check-clocks`` on the final database reads the arrivals below (sign-off's extraction at its
slow and fast corners). The release run on flow_20a reads the same means at slow and fast,
a ``core_clk`` mean of 2.069 ns and a ``ref_clk`` mean of 1.121 ns at the typical corner.
Sign-off times the port budgets against these mean arrivals. The chip must use its own
driver's delay in place of the buffer's, and the clock pins load that driver with 170.0 fF
(``core_clk``) and 165.3 fF (``ref_clk``) in the slow view of flow_20a, and with 94.7 fF and
163.1 fF in that of eco_layout_18b.

The ``core_clk`` pin's load has risen from release 1.2's 94.7 fF (flow_18b), and the buffer's
delay with it (about 0.19 ns on flow_18b). The pin drives one ``sg13g2_buf_16``
(``wire51288``) about 420 um away in both layouts. flow_18b routed that wire on Metal4 and
Metal5, and flow_20a, whose routes were all made again around the diodes, routes it on Metal4,
Metal3 and Metal2. Its capacitance in the slow SPEF rose from 78.5 fF to 153.8 fF.

.. list-table:: ``make check-clocks``, register arrivals with ``sg13g2_buf_4`` (ns)
   :header-rows: 1
   :widths: 24 16 60

   * - corner
     - clock
     - flow_20a, min, mean, max
   * - slow_1p08V_125C
     - ``core_clk``
     - 2.924, 3.242, 3.518
   * - fast_1p32V_m40C
     - ``core_clk``
     - 1.255, 1.396, 1.576
   * - slow_1p08V_125C
     - ``ref_clk``
     - 1.542, 1.831, 1.994
   * - fast_1p32V_m40C
     - ``ref_clk``
     - 0.598, 0.720, 0.805

The ``core_clk`` pin also feeds the ten SRAMs, whose clock pins are taken from the tree
0.876 to 1.013 ns ahead of the register mean at the slow corner and 0.317 to 0.436 ns ahead
at the fast corner (``make check-clocks``, flow_20a). The slow Liberty view therefore gives a
minimum clock tree path of 1.945 ns, below the earliest register.

The SRAM taps are trimmed at the tree stage on placement estimates. Once routed, in flow_18a,
jitter-buffer banks 0 and 3 led the register mean by only 0.248 and 0.251 ns at the fast
corner, below the check's bound of 0.26 ns, which is an estimate of the DIN hold need from the
SRAM model, and ``make check-clocks`` failed. The flow's retap stage now measures every tap
again on the routed database and moves a tap that leads by less than 0.78 ns at slow or 0.30 ns
at fast one level towards the root. In flow_18b it moved the taps of banks 0 and 3. flow_20a
was routed again, and its retap stage found the same two banks at 0.272 and 0.266 ns and moved
both taps. ``make check-clocks`` passes on flow_20a with bank 0's 0.317 ns as the least offset
at the fast corner (bank 3 0.320 ns). The release run on flow_20a meets hold at the fast corner
(worst +0.063 ns, from ``scan_in[1]`` to the scan input of ``cfg.cfg_tmpl_len[66]``), and its
own clocks check passes. On eco_layout_18b the project check passes too, with the same least
offset as on flow_18b (0.288 ns at fast).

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
at the block's pin. The tables give the worst figures of each group over rising and falling
data, printed by ``scripts/liberty_arcs.py`` from the views that ``make handoff-views`` built
from flow_20a (committed under ``handoff/base``), and the second table the same figures from
the views of eco_layout_18b (committed under ``handoff/eco``). Clock-to-output is interpolated
at 20 fF.

.. list-table:: Port arcs in the Liberty views of flow_20a (ns)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - ports
     - arc
     - slow
     - typical
     - fast
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - setup, hold
     - 0.282, 1.889
     - 0.018, 1.258
     - -0.090, 0.887
   * - ``fr_rx_*``, ``fr_tx_req``, ``fr_tx_path``
     - setup, hold
     - -1.473, 2.090
     - -0.987, 1.410
     - -0.707, 0.996
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - clock-to-output, min to max
     - 3.385 to 3.950
     - 2.178 to 2.507
     - 1.489 to 1.686
   * - ``fr_tx_valid``, ``fr_tx_data``
     - clock-to-output, min to max
     - 3.578 to 3.820
     - 2.336 to 2.483
     - 1.619 to 1.719
   * - ``fr_rclk_en``
     - clock-to-output, min to max
     - 3.570 to 3.884
     - 2.330 to 2.482
     - 1.612 to 1.683

.. list-table:: Port arcs in the Liberty views of eco_layout_18b (ns)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - ports
     - arc
     - slow
     - typical
     - fast
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - setup, hold
     - 0.345, 1.753
     - 0.093, 1.144
     - -0.020, 0.786
   * - ``fr_rx_*``, ``fr_tx_req``, ``fr_tx_path``
     - setup, hold
     - -1.288, 1.829
     - -0.879, 1.168
     - -0.612, 0.787
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - clock-to-output, min to max
     - 3.253 to 3.794
     - 2.066 to 2.379
     - 1.398 to 1.585
   * - ``fr_tx_valid``, ``fr_tx_data``
     - clock-to-output, min to max
     - 3.522 to 3.727
     - 2.272 to 2.400
     - 1.552 to 1.646
   * - ``fr_rclk_en``
     - clock-to-output, min to max
     - 3.518 to 3.755
     - 2.254 to 2.367
     - 1.520 to 1.583

The ECO revision's arcs differ from flow_18b's by at most 8 ps, on the latest ``fr_rclk_en``
output at the slow corner.

For example, a framer byte launched at the mean arrival (2.958 ns at the slow corner) with
the full 5.5 ns budget reaches the pin 8.458 ns after the clock pin's edge, and the view
requires it by 8.5 + 1.473 = 9.973 ns, which leaves 1.515 ns on flow_20a (flow_18b: 1.444 ns).
On eco_layout_18b the mean arrival is 2.842 ns and the setup -1.288 ns, as on flow_18b, which
leaves 1.446 ns.
The views are written from the ``func`` mode only.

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

.. list-table:: Scan chains of flow_18b and flow_20a
   :header-rows: 1
   :widths: 8 14 10 34 34

   * - chain
     - clock
     - length
     - first register (at ``scan_in``)
     - last register (at ``scan_out``)
   * - 0
     - ``core_clk``
     - 2,390
     - ``jbuf.g_bank[0].entry_data[215]``
     - ``cfg.cfg_tmpl_len[18]``
   * - 1
     - ``core_clk``
     - 2,391
     - ``cfg.cfg_tmpl_len[66]``
     - ``pi.g_integ[3].integ_entry[12]``
   * - 2
     - ``core_clk``
     - 2,391
     - ``pi.g_integ[2].integ_entry[12]``
     - ``pktz.g_path[10].start_word[13]``
   * - 3
     - ``core_clk``
     - 2,390
     - ``pktz.g_path[2].g_half[0].time_word[13]``
     - ``cfg.count_value[1063]``
   * - 4
     - ``core_clk``
     - 2,391
     - ``cfg.count_value[1150]``
     - ``cfg.resp_data[6]``
   * - 5
     - ``core_clk``
     - 2,391
     - ``cfg.resp_data[5]``
     - ``rx_parse.left_q[4]``
   * - 6
     - ``core_clk``
     - 2,391
     - ``rx_parse.left_q[1]``
     - ``jbuf.g_bank[2].entry_data[42]``
   * - 7
     - ``ref_clk``
     - 65
     - ``tsu.ref_reset_sync.first_stage``
     - ``tsu.count_gray[30]``

The full order of each chain is the one that ``make check-scan`` traces from the final
netlist, and the lengths and ends above are those of the flow's scan report (placement
stage, which flow_20a keeps from flow_18b) and of that trace on flow_18b and on flow_20a. In
eco_layout_18b the ECO layout stage's log puts the new ``lops_hold`` register
(``cfg.cfg_lops_hold``) in chain 1 between ``cfg.cfg_ki[2]`` and ``cfg.cfg_kp[1]``. These are
the 1,828th and 1,829th registers from ``scan_in`` in flow_18b, so chain 1 of the ECO revision
holds 2,392 registers, which ``make eco-check-scan`` confirms on eco_layout_18b's final
netlist.

Shift protocol:

* Hold ``test_mode`` at 1 and both resets high for the whole test, and ``scan_en`` at 1
  while shifting. Every clock gate is open while ``scan_en`` is 1.
* Run ``core_clk`` and ``ref_clk`` in phase at 25 MHz (40 ns). The tester has 10 ns of each
  period for every data port, input and output, against the clock of the chain or register
  behind the port.
* Set up each chain's next bit on ``scan_in[n]`` before every rising edge. The bit that edge
  ``j`` shifts in appears on ``scan_out[n]`` after edge ``j + length - 1``, so a chain is
  loaded and unloaded in ``length`` edges.

On the final netlists of flow_18b and flow_20a, ``make check-scan`` traced every chain
complete with the lengths above and shifted 256 random bits through each with no mismatch. On
eco_layout_18b, ``make eco-check-scan`` traced every chain complete (chain 1 with 2,392
registers) and ended in ``SCAN PASS``.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south, 4.0 um wide, with a
``VDD`` and ``VSS`` pair every 75.6 um across the core. flow_20a keeps flow_18b's floorplan and
supply grid, and both have 43 ``VDD`` straps, centred from x = 61.0 to 3,236.2 um, and 44
``VSS`` straps, centred from x = 23.2 to 3,274.0 um, each running from about y = 11 um to y =
1,660 um. The chip's TopMetal2 grid is expected to land on them with vias. The gate netlist
with supply pins connects every cell and SRAM to ``VDD`` and ``VSS`` (the SRAMs' ``VDDARRAY!``
to ``VDD``), and the block has no other supply.

We assume that the chip's TopMetal2 straps cross the block from east to west, alternating
``VDD`` and ``VSS`` every 100 um and centred on the core's height, so that each net has a strap
every 200 um. Each TopMetal2 strap lands with vias on every TopMetal1 strap of its own net where
the two cross. The block's IR-drop check is fed only at these landing points, at the centre of
each TopMetal1 strap. The points are generated from the final database by
``scripts/power_sources.py`` and stand in the ``[power]`` table of the sign-off configuration,
which the script reproduces exactly from the final database of flow_20a, as it did from
flow_18b's.

The ``VDD`` rows lie at y = 85.38 um and every 200 um above it up to 1,485.38 um, and the
``VSS`` rows at y = 185.38 um and every 200 um up to 1,585.38 um. That gives 344 landing points
on ``VDD`` and 352 on ``VSS``. Fed at these points, the release run on flow_20a read a static
drop of 0.633 mV (0.053%) on ``VDD`` and 0.538 mV (0.045%) on ``VSS`` (flow_18b: 0.633 and
0.536 mV), with the power of the bench's workload at the typical corner (55.84 mW).

The ECO revision keeps the grid, and its sign-off configuration carries the same landing
points (``scripts/power_sources.py`` gives the same points from eco_layout_18b's database). Fed
at them, the release run on eco_layout_18b read 0.633 mV (0.053%) on ``VDD`` and 0.536 mV
(0.045%) on ``VSS`` at 55.89 mW, flow_18b's figures to the microvolt.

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
routed database that adds one register (``lops_hold``) and its logic, and it keeps the base's
ports and pins, which ``make handoff-check`` confirms by holding each revision's pin table to
its own database. Software may set ``lops_hold`` on either revision, since the base design
ignores it. In eco_layout_18b the new cones hold 134 cells, and the ECO moved 327 of
flow_18b's 93,305 cells (0.350%), both from the ECO layout stage's log. Apart from the bit, the
chip sees the ECO revision in the small timing differences from flow_18b of Clock insertion
delay and Port timing, in the longer scan chain 1 and in its power (55.89 mW against flow_18b's
55.83 mW, record runs of eco_layout_18b and flow_18b). It keeps release 1.2's layout, so it
also differs from flow_20a as Changes from release 1.2 gives.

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

The project's mode files (``constraints/``) source the sign-off installation's clock-arrival
script, which takes the register nearest the mean clock arrival as the reference of every port
budget, so the chip cannot read them. The hand-off constraints are plain SDC with the same
clocks, uncertainties, case analysis, exceptions, derates, drivers and loads, one flat file per
mode and corner. Each input delay is the budget plus that register's clock arrival in the final
database with the corner's SPEF, and each output delay the budget less it. The late arrival is
taken for ``-max`` and the early one for ``-min``, and each file names the register and both
arrivals. A mode whose files came out the same at every corner would keep one ``ces_MODE.sdc``.
Each plain file is then read alone on the same database and corner, and every port's arrival
(inputs) or required time (outputs) must match the mode file's within 1 ps
(``scripts/check_handoff_sdc.tcl``). In the hand-off build of flow_20a all 141 ports agreed in
both modes at every corner, as in flow_18b's. ``make handoff-sdc`` on eco_layout_18b's final
folder found the same agreement for all 141 ports, and its files equal those committed under
``handoff/eco`` but for the database path in their first line. The files differ between
corners, so each mode has one file per corner. ``make handoff-sdc HANDOFF_FINAL=FOLDER`` writes
and checks the files for any final folder, and ``make handoff-sdc-fault`` requires the check to
fail on a switch-core budget without the clock arrival and on the fast corner's file read at
the slow corner. On flow_17a's files both failed, with 39 and 135 of 143 port lines differing.
The chip times the block from the Liberty views.

The text views that rebuild exactly (constraints, pin table, LEF and Liberty) are also
committed under ``handoff/base`` and ``handoff/eco``. Sign-off compares them with the views
just built (``[[rebuilt]]`` in the sign-off configuration), and ``make signoff`` builds the
base views before it runs. The manifest
``handoff/manifest.csv``, written by ``scripts/handoff_manifest.py``, lists every file of each
revision's folder but its logs with its size, SHA-256, the run it came from and its source,
and ``make handoff-check`` holds the built folders to it (a copy with a wrong size fails in
``make handoff-check-fault``). After a new
final run, ``make handoff-refresh HANDOFF_RUN=NAME HANDOFF_ECO_RUN=NAME`` builds both folders
again, replaces the committed views and rewrites the manifest, and ``HANDOFF_REVISIONS=base``
limits it to the base design. ``HANDOFF_FLOW`` and ``HANDOFF_SIGNOFF`` (``HANDOFF_ECO_FLOW`` and
``HANDOFF_ECO_SIGNOFF``) point it at another flow folder and sign-off report, and
``HANDOFF_FINAL`` (``HANDOFF_ECO_FINAL``) at the final stage's folder alone.

The views committed under ``handoff/base`` are those of flow_20a, and those under
``handoff/eco`` are eco_layout_18b's, as in release 1.2. The base constraints differ from
flow_18b's only in each file's reference register and its arrivals, and so in every port
delay. The base Liberty views differ in the clock arrivals and the arcs that follow them (Port
timing). The base LEF and pin table are the same files as flow_18b's and release 1.1's. The
manifest lists flow_20a's base files and eco_layout_18b's ECO files, each with the report of
its revision's release run.

Metal density
-------------

Sign-off does not check metal density, and the block carries no metal fill, so the chip's
fill pass must bring every layer over the block within the kit's density rules (SG13G2
layout rules, sections 5.16, 5.17, 5.18, 5.22 and 5.25). ``make metal-density
DENSITY_GDS=...`` measures each layer of a GDS over the die and over 800 um windows stepped
by 400 um. The figures below are those of the final GDS of flow_20a and of eco_layout_18b
(``make metal-density`` on each). Every layer of both is under the kit's minimum. Over the die,
flow_20a reads within 0.06 points of flow_18b on every layer. Against flow_18b, the ECO
revision adds at most 0.26 points over the die (Metal4) and 0.34 points in a window (Metal5).

.. list-table:: Metal density over the die and over 800 um windows (min to max)
   :header-rows: 1
   :widths: 13 12 18 14 18 25

   * - layer
     - flow_20a
     - flow_20a windows
     - eco_layout_18b
     - eco_layout_18b windows
     - kit's rule
   * - Metal1
     - 28.11%
     - 25.55 to 32.72%
     - 28.08%
     - 25.55 to 32.63%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 18.45%
     - 14.39 to 22.60%
     - 18.43%
     - 14.50 to 22.55%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 26.90%
     - 19.91 to 32.74%
     - 26.90%
     - 20.14 to 32.69%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 15.41%
     - 10.39 to 20.32%
     - 15.68%
     - 10.51 to 20.40%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 14.66%
     - 6.62 to 28.57%
     - 14.90%
     - 6.58 to 29.08%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 10.37%
     - 10.35 to 10.95%
     - 10.37%
     - 10.35 to 10.95%
     - 25 to 70%
   * - TopMetal2
     - none
     - none
     - none
     - none
     - 25 to 70% (the chip's layer over the block)

Changes from release 1.2
------------------------

A chip that integrated release 1.2 (base design flow_18b, ECO revision eco_layout_18b) will
see the changes below in the base design. The ECO revision does not change, since its hand-off
remains eco_layout_18b's. Ports, outline, pin positions and pin order, supply straps, scan
chains and the reset and scan protocols are unchanged. The base LEF and pin table are the same
files as release 1.2's. The flow_18b figures are those that release 1.2's notes gave, and the
sign-off figures of both columns come from the release runs.

.. list-table:: Release 1.2 (flow_18b) against release 1.3 (flow_20a)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - flow_18b
     - flow_20a
   * - SRAM pin diodes
     - 0
     - 3,474
   * - placed cells, cell area (um2)
     - 93,305, 1,865,800
     - 96,845, 1,885,064
   * - worst setup and hold slack at sign-off (ns)
     - +0.137, +0.055
     - +0.062, +0.063
   * - ``make antenna-strict`` on the base GDS, highest ratio, items over 220
     - 253.38, 40
     - 201.59, 0
   * - ``core_clk`` register arrival in the views, mean at slow, typical, fast (ns)
     - 2.844, 1.817, 1.231
     - 2.958, 1.918, 1.318
   * - ``ref_clk`` register arrival in the views, mean at slow, typical, fast (ns)
     - 1.558, 0.980, 0.651
     - 1.553, 0.973, 0.644
   * - ``core_clk`` register arrival with ``sg13g2_buf_4``, mean at slow, typical, fast (ns)
     - 3.031, 1.921, 1.286
     - 3.242, 2.069, 1.396
   * - SRAM clock offset from the register mean at fast, ``make check-clocks`` (ns)
     - 0.288 to 0.436 (pass)
     - 0.317 to 0.436 (pass)
   * - minimum ``core_clk`` tree path in the slow view (ns)
     - 1.809
     - 1.945
   * - clock pin capacitance in the slow view, ``core_clk``, ``ref_clk`` (fF)
     - 94.7, 162.9
     - 170.0, 165.3
   * - setup at slow, switch-core inputs, framer inputs (ns)
     - 0.342, -1.288
     - 0.282, -1.473
   * - hold at slow, switch-core inputs, framer inputs (ns)
     - 1.755, 1.832
     - 1.889, 2.090
   * - latest clock-to-output at slow, ``m_axis_*``, ``fr_tx_data``, ``fr_rclk_en`` (ns)
     - 3.796, 3.727, 3.747
     - 3.950, 3.820, 3.884
   * - margin of the framer byte in Port timing (ns)
     - 1.444
     - 1.515
   * - power of the bench's workload at typical (mW)
     - 55.83
     - 55.84
   * - static IR drop, ``VDD``, ``VSS`` (mV)
     - 0.633, 0.536
     - 0.633, 0.538

The base netlist carries the diodes as ``sg13g2_antennanp`` cells on the SRAM nets. The route
and its repair were made again around them, so flow_20a has 3,540 more placed cells than
flow_18b and other nets, the ``core_clk`` pin's among them, were routed anew. Sign-off counts
the diodes as capacitance, and on flow_20a its electrical check passes with a worst slew at
slow of 0.449 ns on a jitter-buffer SRAM data input against a limit of 0.595 ns.

The ``core_clk`` mean arrival in the views is 0.114 ns later at slow, and the Liberty arcs move
with it. At the slow corner the switch-core inputs need 0.060 ns less setup and 0.134 ns more
hold, the framer inputs 0.185 ns less setup and 0.258 ns more hold, and the latest outputs
leave 0.09 to 0.15 ns later. The hand-off SDC files name a new reference register with its
arrivals, and every port delay moves by the change in arrival. The ``ref_clk`` arrivals move by
less than 10 ps. The chip's driver of ``core_clk`` sees 170.0 fF where it saw 94.7 fF, because
the pin's wire is now routed on lower layers (Clock insertion delay). Metal density over the
die moves by at most 0.06 points.

Changes from release 1.1
------------------------

A chip that integrated release 1.1 (base design flow_17a) will see the changes below. Ports,
outline, pin positions and pin order, LEF, supply straps and the reset and scan protocols are
unchanged. The flow_18b figures are those that release 1.2's notes gave, and the flow_17a
figures those of release 1.1's notes.

.. list-table:: Release 1.1 (flow_17a) against release 1.2 (flow_18b)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - flow_17a
     - flow_18b
   * - standard cells without the SRAMs, registers, clock gates (synthesis)
     - 62,646, 16,440, 477
     - 62,345, 16,800, 489
   * - ``core_clk`` register arrival in the views, mean at slow, typical, fast (ns)
     - 2.794, 1.791, 1.218
     - 2.844, 1.817, 1.231
   * - ``ref_clk`` register arrival in the views, mean at slow, typical, fast (ns)
     - 1.131, 0.739, 0.510
     - 1.558, 0.980, 0.651
   * - ``core_clk`` register arrival with ``sg13g2_buf_4``, mean at slow (ns)
     - 2.994
     - 3.031
   * - SRAM clock offset from the register mean at fast, ``make check-clocks`` (ns)
     - 0.267 to 0.438 (pass)
     - 0.288 to 0.436 (pass)
   * - minimum ``core_clk`` tree path in the slow view (ns)
     - 1.732
     - 1.809
   * - clock pin capacitance in the slow view, ``core_clk``, ``ref_clk`` (fF)
     - 104.6, 188.9
     - 94.7, 162.9
   * - setup at slow, switch-core inputs, framer inputs (ns)
     - 0.762, -1.184
     - 0.342, -1.288
   * - latest clock-to-output at slow, ``m_axis_*``, ``fr_tx_data``, ``fr_rclk_en`` (ns)
     - 3.960, 3.603, 3.534
     - 3.796, 3.727, 3.747
   * - margin of the framer byte in Port timing (ns)
     - 1.390
     - 1.444
   * - ``core_clk`` registers, scan chains 0 to 6
     - 16,375, 2,339 or 2,340 each
     - 16,735, 2,390 or 2,391 each
   * - power of the bench's workload at typical (mW)
     - 55.93
     - 55.83
   * - static IR drop, ``VDD``, ``VSS`` (mV)
     - 0.771, 0.600
     - 0.633, 0.536

The packetizer's start registers add 384 flops and remove the 24 taken flags, so the block
has 360 more ``core_clk`` registers, and their 12 clock gates bring the netlist's gates to
489. Of the 5,829 buffers in flow_18b's ``core_clk`` tree, 9 are ``sg13g2_buf_16``, 4,858
``sg13g2_buf_8``, 510 ``sg13g2_buf_4`` and 452 ``sg13g2_buf_1``, the same counts as in
flow_18a's, since the retap stage only moves two tap buffers (``scripts/clock_census.tcl``,
flow_17a: 5,784 buffers, of which 4,805 ``sg13g2_buf_8`` and 608 ``sg13g2_buf_4``). The
``ref_clk`` tree of flow_18a and flow_18b is built from 22 ``sg13g2_buf_4`` below its root
where flow_17a's had 16 ``sg13g2_buf_8`` and 4 ``sg13g2_buf_4`` (the clock networks of the
final databases, counted by cell), and its insertion delay in the views rises by about
0.43 ns at slow.

At the slow corner the switch-core inputs need 0.42 ns less setup and the framer inputs
0.104 ns less, the latest ``m_axis_*`` output leaves 0.16 ns earlier, and the latest framer
outputs up to 0.21 ns later. The least SRAM clock offset at the fast corner is 0.288 ns
against flow_17a's 0.267 ns, after the retap stage moved the taps of banks 0 and 3 (Clock
insertion delay). Both power figures come from the same 18,756-cycle workload and compare
directly. The release 1.2 figures of sign-off (power and drop) are those of the release run
on flow_18b.
