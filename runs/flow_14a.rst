Clock tree built to a plan (flow_14a)
=====================================

flow_14a starts from flow_13b's placed database (same RTL a6f3a38, same synthesis, floorplan,
power grid and placement scripts; the settings were only split by stage, with every value
unchanged) and reruns the clock tree, global route, detailed route, the ECO and the final
stage. A make from a clean checkout reruns every stage; the stage stamps were written for the
copied databases before the tree stage ran.

Cause
-----

flow_13b's register tree had a mean insertion delay of 4.37 ns at the slow corner after
routing, with 3.98 to 5.16 ns between the earliest and the latest register. Its clock path
report shows why::

    core_clk_root/X (sg13g2_buf_16)                         0.599
    delaybuf_408_core_clk ... delaybuf_423_core_clk         16 cells, 1.77 ns
    clkbuf_0_core_clk_root_net_regs/X                       2.499
    clkbuf_leaf_648_core_clk_root_net_regs/X                4.995

The tree builder built one tree for the 452 clock gates and another for the 3,780 free
registers and balanced them with chains of ``sg13g2_buf_16``. The gate tree set the target,
because clock gates follow the RTL's enables and not the floorplan: 183 gates clocked
registers more than 400 um apart (7,821 registers), and the four entry gates of jitter-buffer
bank 5 clocked 82 registers each over 2.5 mm through subtrees of 41 buffers and 2.3 ns.
The ECO then added ``sg13g2_buf_8`` leaf buffers into trunk nets (0.33 ns each), which moved
the register mean after the SRAM taps were set.

Fix
---

The tree is now built to the plan in the specification (section "Clock tree"):

* an H-tree of ``sg13g2_buf_16`` from the core centre to 32 tiles of about 412 x 412 um,
  all reached through five buffers and 2,060 um of trunk;
* every clock gate cloned for each tile that holds its registers and placed at their centre
  (588 clones, 1,040 gated nets);
* two taps at each tile centre, one for the free registers and one for the gates, with the
  tree builder run on these 64 taps, the gated nets and the reference root only;
* branch balance: a gate or a tile's register tap whose registers arrive early against the
  90th percentile gets a buffer, one delay cell or two delay cells, measured again each round;
* SRAM taps from the path of the nearest register, trimmed as before;
* a ``sg13g2_buf_4`` beside each of the 608 SRAM DOUT pins.

The ECO stage now times and repairs at sign-off's corners (slow with 1.12 times the
extracted capacitance, fast with 0.88, sign-off's cut resistances, as sign-off builds its
corners),
delays scan-only hold misses on the scan data branch, and regroups only clock leaves, never
trunk nets.

Clock tree
----------

From the tree stage's log (placement parasitics)::

    cts: 608 SRAM output drivers
    cts: 588 clock gates cloned, 1040 gated nets
    cts: 16 trunk leaves, 64 tile taps
    cts: balance round 1 registers 2.429 to 3.233 ns, target 3.113 ns
    cts: balance round 6 registers 2.891 to 3.256 ns, target 3.113 ns

``make check-clocks`` on the final database, extracted at sign-off's corners:

.. list-table::
   :header-rows: 1

   * - figure
     - flow_13b (routed)
     - flow_14a (routed)
   * - register insertion at slow, min / mean / max
     - 3.978 / 4.371 / 5.155 ns
     - 2.664 / 2.880 / 3.158 ns
   * - register skew at slow
     - 1.177 ns
     - 0.495 ns
   * - register insertion at fast, mean (skew)
     - 2.011 ns (0.709)
     - 1.299 ns (0.274)
   * - SRAM offsets at slow
     - 0.519 to 2.142 ns, seven outside 0.65 to 1.15
     - 0.781 to 1.040 ns, all inside
   * - SRAM offsets at fast
     - 0.141 ns least (two under 0.26)
     - 0.292 ns least, all inside
   * - clock buffers, delay cells and gates (clock picture)
     - 7,122 and 452 gates
     - 7,700 and 1,040 gates
   * - ``make check-clocks``
     - FAIL
     - PASS

The flow_13b figures were read with the flow's own nominal extraction, so the slow-corner
insertion is understated there by the 12% capacitance difference. The longest balancing
chain is two cells (``clock_balance_*``), and no ``delaybuf`` chain is left. The worst
path's clock now reads::

    clock_trunk_0 ... clock_trunk_4_1 (sg13g2_buf_16)       0.950 to 2.025 ns
    clock_balance_1061 (sg13g2_dlygate4sd2_1)               2.437
    clock_tile_0_registers, three built levels              3.019 at the register

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ns
     - TNS ns
     - hold ns
     - integrator loop ns
     - notes
   * - tree (placement parasitics)
     - +0.028
     - 0.000
     - +0.086
     -
     - flow_13b: -2.67 before repair
   * - global route
     - -0.044
     - -0.139
     - +0.053
     - +0.947
     - 0 overflow; area 3,375,256 um2 (62%), flow_13b 3,471,987 (64%)
   * - detailed route, before the ECO (sign-off corners)
     - -1.014
     - -265.8
     - +0.033
     -
     - 0 violations; one antenna net left
   * - ECO round 1, final (sign-off corners)
     - -1.274
     - -15.234
     - +0.048
     - +1.029
     - 94 endpoints; 855 nets changed

The ECO's repair brought the routed misses from -1.014 ns (951 endpoints) to an estimated
-0.048 ns, but four clock-gate enables read -1.274 ns once the changed nets were routed::

    fanout57118/X (sg13g2_buf_4)      0.208 pF   0.340 ns   9.958
    load_slew58440/X (sg13g2_buf_1)   0.275 pF   1.734 ns  11.372
    _87464_/GATE (sg13g2_slgcp_1)                          11.544   slack -1.274

Repair had put a ``sg13g2_buf_1`` on the enable of one gate and its three clones, timed
without its wire (EST-0027). The other misses (``rx_reorder.e_remain``, -0.33 ns) end in the
same way on ECO ``fanout*`` buffers. The ECO stage therefore runs a second round on the
first round's database and extraction (flow_14b).

Sign-off on flow_14a
--------------------

The whole sign-off run on flow_14a is recorded in runs/signoff_14a.rst. Its timing agrees
with the flow's final report to the picosecond (setup -1.2743 ns at the slow corner, 94
endpoints, 15.23 ns in all), and its clocks check passes, port-register skew included.

Second ECO round (flow_14b)
---------------------------

flow_14b is flow_14a with the ECO stage's second round (commit 9d22eb9), run on flow_14a's
first-round database and its extraction, then the final stage and GDS. From its log::

    eco: 135 nets changed, 118 routed wires removed
    eco: global route overflow 0
    repair before routing: WNS +0.005 ns (estimate), 13 resized, 16 buffers
    antenna nets after the route: 7, then 1, then 0

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, sign-off corners)
     - flow_14a
     - flow_14b
   * - setup WNS / TNS at slow
     - -1.274 / -15.234 ns
     - -1.227 / -7.053 ns
   * - hold
     - +0.048 ns
     - +0.053 ns
   * - integrator loop
     - +1.029 ns
     - +1.029 ns
   * - antenna nets (check_antennas)
     - 1
     - 0
   * - capacitance over 300 fF
     - 2 pins
     - none
   * - SRAM DIN slew over 0.595 ns
     - 6 pins (0.706 ns worst)
     - 6 pins (0.71 ns worst)

The second round cleared the antenna net and the repair buffers' capacitance and halved the
TNS, but not the worst path: the four clock-gate enables read +0.005 ns in the ECO's estimate
and -1.227 ns once routed. Their enable net reaches one gate and three clones in different
tiles, so cloning the gates per tile also stretched the enable net across tiles, and the ECO
times a net whose wires it has just removed as if it were placed, not routed. Not yet tried:
cloning the enable's last buffer with each gate at the tree stage, or giving the clones a
delay on their clock pin, which the branch balance allows. The DIN slews come from long nets
into the SRAMs, which repair at 0.8 ns does not reach. flow_14b has no whole sign-off run; a
partial one (slack, electrical, antenna, clocks) is in runs/signoff_14a.rst.
