Clock-gate group size
=====================

Synthesis turns every enable group of at least ``clock_gate_min_flops`` registers into a
clock gate (``clockgate -min_net_size``), and a smaller group keeps its hold multiplexer on
the D inputs. The setting reaches only the gates that synthesis infers. The 306 gates that
the RTL places through ``ces_clock_gate`` are built whatever its value. flow_14a was built
with 4. We built the same design with 8 (gating_8) and compared the two after the tree stage
and after global route. Four is kept.

Enable groups
-------------

``python3 scripts/enable_groups.py build/flow/synth/ces.v`` on flow_14a's synthesized
netlist:

.. list-table:: Enable groups of flow_14a (452 gates, 12,577 of 16,422 registers gated)
   :header-rows: 1

   * - registers in the group
     - gates
     - registers
     - inferred gates
     - their registers
   * - 4
     - 13
     - 52
     - 13
     - 52
   * - 5
     - 7
     - 35
     - 7
     - 35
   * - 6
     - 26
     - 156
     - 26
     - 156
   * - 7
     - 4
     - 28
     - 4
     - 28
   * - 8
     - 37
     - 296
     - 25
     - 200
   * - 9 to 15
     - 37
     - 452
     - 25
     - 272
   * - 16 to 31
     - 126
     - 2,140
     - 6
     - 124
   * - 32 to 63
     - 144
     - 5,047
     - 36
     - 1,303
   * - 64 to 127
     - 58
     - 4,371
     - 4
     - 271

Eight was the setting to try, for three reasons:

* The groups of 4 to 7 registers are 50 of the 146 inferred gates but hold only 271
  registers, 2.2% of the gated ones. No RTL gate is that small. They are the 24 packetizer
  queue entries of six registers, six reorder path fields of four, and single pointers,
  counters and fields in the configuration, parser, reorder, packetizer and egress units.
* Eight is the kit's fanout limit and the tree's leaf cluster, so a gate of eight or more
  registers fills at least one leaf. A smaller gate drives part of one, and cloning per tile
  splits it further. In flow_14a the 50 gates became 59 gated nets with 168 subtree buffers
  and 38 balance cells, 265 clock cells for 271 registers.
* A larger setting would also drop the 25 inferred groups of exactly eight (200 registers),
  which already fill a leaf.

Runs
----

gating_8 is flow_14a's RTL (a6f3a38) built by the flow at c3212ea with only
``clock_gate_min_flops`` changed to 8, by ``make grt`` into an empty build folder.
Synthesis took one minute and the stages up to global route 38 minutes. flow_14a started from
flow_13b's placed database, which the same scripts built from the netlist with 4. The scripts
up to global route have not changed since, so the two runs differ in the setting and in
their placement. gating_8 was not routed. The detailed route, the ECO stage's two rounds
and the final stage take about three and a half hours (flow_14a and flow_14b), which did
not fit the time given to this comparison. **Sign-off's power check has not run on
gating_8.**

Each figure below comes from the run's own flow reports (``build/flow/STAGE``, logs and
``summary.rpt``), from ``scripts/clock_census.tcl`` on the run's tree-stage and
global-route databases, or from sign-off's run on flow_14a, as the last column says. The
census reads both runs the same way, with placement parasitics:

.. code-block:: sh

   DB=build/flow/cts/ces.odb OUT=build/census/cts openroad -threads 4 -no_init -exit scripts/clock_census.tcl

.. list-table:: Clock gates at 4 (flow_14a) and 8 (gating_8)
   :header-rows: 1

   * - figure
     - flow_14a (4)
     - gating_8 (8)
     - source
   * - standard cells, and area with the SRAMs, after synthesis
     - 62,660, 2,621,106 um2
     - 62,702, 2,620,801 um2
     - synth/cells.txt
   * - clock gates after synthesis (inferred)
     - 452 (146)
     - 402 (96)
     - synth/cells.txt, enable_groups.py
   * - gated registers
     - 12,577
     - 12,306
     - enable_groups.py, census
   * - clones, gated nets
     - 588, 1,040
     - 538, 940
     - cts.log
   * - clock buffers, free / behind a gate
     - 1,922 / 4,244
     - 1,853 / 3,902
     - census, tree stage
   * - balance cells (``sg13g2_buf_1`` and delay cells)
     - 590 + 162
     - 501 + 102
     - census, tree stage
   * - dummy loads of the tree builder, free / behind a gate
     - 440 / 916
     - 446 / 803
     - census, tree stage
   * - branches changed in the first balance round
     - 627
     - 388
     - cts.log
   * - register insertion at slow, min / mean / max (spread)
     - 2.866 / 3.060 / 3.269 ns (0.403)
     - 2.875 / 3.048 / 3.298 ns (0.423)
     - census, tree stage
   * - register insertion at fast, min / mean / max (spread)
     - 1.623 / 1.728 / 1.859 ns (0.236)
     - 1.623 / 1.722 / 1.864 ns (0.240)
     - census, tree stage
   * - register insertion at slow after global route (spread)
     - 2.895 / 3.090 / 3.298 ns (0.403)
     - 2.898 / 3.079 / 3.328 ns (0.430)
     - census, global route
   * - setup WNS / TNS, hold at the tree stage
     - +0.028 / 0 ns, +0.086 ns
     - +0.088 / 0 ns, +0.029 ns
     - cts/summary.rpt
   * - setup WNS / TNS at global route, before repair
     - -0.530 / -16.262 ns
     - -0.370 / -17.154 ns
     - grt/before_repair.rpt
   * - setup WNS / TNS at global route, after repair (endpoints)
     - -0.044 / -0.139 ns (6)
     - -0.252 / -4.561 ns (50)
     - grt/summary.rpt
   * - hold at global route, overflow
     - +0.053 ns, 0
     - +0.065 ns, 0
     - grt/summary.rpt, grt.log
   * - standard cells at global route (fill, taps and diodes aside)
     - 93,942
     - 92,978
     - census, global route
   * - standard-cell area at global route
     - 1,973,213 um2
     - 1,951,139 um2
     - census, global route
   * - design area at global route
     - 3,375,256 um2 (62%)
     - 3,353,182 um2 (62%)
     - grt.log
   * - power without a workload, typical corner: clock / registers / logic / SRAMs
     - 46.15 / 67.14 / 54.02 / 60.43 mW
     - 45.81 / 68.80 / 62.65 / 59.67 mW
     - census, global route
   * - sign-off power (clock)
     - 84.20 mW (42.10)
     - not run
     - sign-off on flow_14a

The row of free buffers includes the trunk, the tile taps and the trees that feed the gates.

Clock tree and timing
---------------------

With eight the tree loses 100 gated nets, 342 buffers behind gates, 149 balance cells and
113 dummy loads, and the free trees gain 20 buffers (without the balance cells) for the 271
registers that join them. From the two tree-stage logs::

    flow_14a  cts: 588 clock gates cloned, 1040 gated nets
    flow_14a  cts: balance round 6 registers 2.891 to 3.256 ns, target 3.113 ns
    gating_8  cts: 538 clock gates cloned, 940 gated nets
    gating_8  cts: balance round 6 registers 2.884 to 3.240 ns, target 3.081 ns

Insertion delay and spread are the same within 30 ps at both corners. The smaller tree gives
about 1,000 fewer cells and 22,000 um2 less standard-cell area at global route (1.1%).

Setup is met at the tree stage in both runs. At global route gating_8 misses by 0.252 ns
against 0.044 ns. Of its 50 endpoints 47 are ``nco.freq`` registers. The five worst are
reached from ``pi.freq_integ`` through about 30 cells, five of them buffers from placement
repair::

    pi.freq_integ[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)              2.699
    _69304_/Y (sg13g2_a21oi_1)                                      9.854
    nco.freq[50]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)                    10.767   slack -0.252

``pi.freq_integ`` is a free register and ``nco.freq`` is gated in groups of 32, and no
register of a group below eight is on these paths. We take the miss to come from the
different placement and repair rather than from the setting.
Before repair gating_8 read better than flow_14a (-0.370 against -0.530 ns).

Power
-----

The census's power reads no workload. Inputs take OpenSTA's default activity, so it shows
what the two netlists draw under the same assumption, not what gating saves. The clock
group is 0.34 mW lower with eight and the registers 1.66 mW higher. The logic row is
8.63 mW higher, far more than 271 hold multiplexers can draw, and the SRAM row 0.76 mW
lower although no SRAM input changed. The two mappings of the same function carry the
default activity differently, so these two rows do not compare and the census total
(237 mW with eight, 228 with four) is not a result.

Sign-off's power on flow_14a has a workload. ``scripts/enable_groups.py --final
build/flow/final/ces.v --power build/signoff/ces/power/instances.tsv`` gives what the
groups below eight drew there:

.. list-table:: Groups below eight in flow_14a's sign-off power (84.20 mW)
   :header-rows: 1

   * - cells
     - count
     - power
   * - gates and clones
     - 59
     - 0.129 mW
   * - buffers behind them
     - 168
     - 0.255 mW
   * - balance cells ahead of them
     - 38
     - 0.109 mW
   * - their registers
     - 271
     - 0.304 mW (1.12 uW each)
   * - free registers, for comparison
     - 3,845
     - 5.29 uW each
   * - free clock buffers (trunk, taps, tile trees), for comparison
     - 1,316
     - 34.52 mW (26.2 uW each)

Those gates are closed most of the time in the workload, so the 50 groups cost 0.80 mW. With
eight their registers are clocked in every cycle, and a hold multiplexer keeps their data.
The typical Liberty gives ``sg13g2_sdfrbpq_1`` 0.0214 pJ of internal energy at its clock pin
for each cycle in which D equals Q (at 0.1 ns of clock slew), which is 2.5 uW at 117.6 MHz,
and its 2.9 fF pin adds 0.5 uW in the net that drives it. A register clocked every cycle
thus draws about 3.0 uW more than a stopped one. The 271 registers draw 1.12 uW each now,
data and the cycles that their gates pass included, so eight adds between 271 x (3.0 - 1.12)
and 271 x 3.0 uW. We estimated the rest from the change of each count between the two runs
and flow_14a's mean power per cell:

.. list-table:: Estimated change of sign-off power with eight
   :header-rows: 1

   * - change
     - estimate
   * - 271 registers clocked every cycle
     - +0.51 to +0.81 mW
   * - 20 more free clock buffers at 26.2 uW
     - +0.52 mW
   * - 149 fewer balance cells at 3.1 uW
     - -0.46 mW
   * - 100 fewer gated nets at 1.9 uW a gate
     - -0.19 mW
   * - 342 fewer buffers behind gates at 0.49 uW
     - -0.17 mW
   * - 107 fewer dummy loads at 0.51 uW
     - -0.05 mW
   * - total
     - +0.2 to +0.5 mW (0.2 to 0.5%)

This is an estimate, not a measurement. The counts come from trees built on two placements.
The balance cells, for one, fell by 149, where 100 fewer branches account for about 70 at
flow_14a's rate of 0.72 a gate. The other 80 are worth 0.25 mW, as much as the result.

Choice
------

We keep ``clock_gate_min_flops`` at 4. Eight gives a smaller clock tree and 1.1% less
standard-cell area, and leaves insertion delay and skew as they were. Its setup at global
route was worse, for a reason that lies outside the setting. The power estimate from
flow_14a's sign-off puts eight 0.2 to 0.5 mW higher, since the 271 ungated registers and the
larger free trees draw a little more than the small gates and their balance cells save.
No figure clearly favours eight, so the setting stays. A change would also mean a new
synthesis and a full rebuild of the routed base under the ECO.

Not checked
-----------

* Sign-off's power check, and every other check, on gating_8. The run stops at global route.
  Its databases are in its build folder, so ``make gds`` with the setting at 8 continues
  from the detailed route.
* Routed timing and the ECO's repair with eight.
* The power estimate was not measured. Deciding power by measurement needs sign-off's power
  check on both settings.
