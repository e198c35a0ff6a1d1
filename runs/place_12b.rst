Fenced global placement (attempt, not taken into the flow)
==========================================================

place_12a left the 400 um west zone nearly empty and overflowed by 7,891 in the gaps of the
middle strip. This attempt, on the RTL of commit e34855d (60,565 cells, with the prefix-adder
integrator loop), put the NCO bank, framer-facing registers, playout byte path and packetizer
assembly into an inclusive fence over the west zone, and the PI engine with its state array into
a fence at the west end of the southern channel (sized at 0.50 density to keep room for the ECO).
Rows were cut in the middle strip's gaps instead of placing soft blockages there.

.. image:: place_12b/gpl.png
   :width: 100%

Cause of the first divergence
-----------------------------

The global placer charged every placement blockage of the design (about 351,000 um2) as fixed
area to each fence. The PI fence is only 246,000 um2, so it reported a utilization of -115% and
diverged (GPL-0307). Replacing the blockages by row cuts gave each fence zero fixed area, and both
then converged at a density of 0.62 in about a minute. Cells that legalization left inside a
fence had to join it (572 did), and the SRAM tie cells under the PI fence needed a 12 um band of
rows kept out of it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - place_12a
     - place_12b
   * - trial global-route overflow
     - 7,891 (after repair, 80k nets)
     - 493 (before repair, 62k nets): 13 / 116 / 124 / 240 on Metal2 to Metal5
   * - total wirelength
     - 10.82 M um
     - 9.82 M um
   * - global placement to legal placement
     - part of an 8.6 min stage
     - about 1 min (timing-driven mode off)
   * - repair_design
     - minutes
     - over 25 min, not finished
   * - WNS / TNS, integrator slack
     - -0.279 / -0.414 ns, +0.044 ns
     - not measured

The overflow figures were taken at different stages, so the comparison only indicates the trend.
The remaining overflow lies in the west zone and at the west end of the northern channel, where
the configuration registers (green) sit far from the PI fence (red) that they feed.

What failed and what follows
----------------------------

- repair_design did not finish in 25 minutes after fencing. A stack sample showed it inside
  RepairDesign::repairNet recomputing delays. The suspected cause, not confirmed, is the long
  nets from the west fence to the configuration registers in the northern channel.
- Because no repaired timing exists, the fence scripts were not taken into the committed flow.
  The committed flow is still the one of place_12a.
- The committed flow of place_12a was then run on the RTL of e34855d in a clean clone and stopped
  after ten minutes in the first repair pass of the timing-driven global placement, read as a
  stall, and e34855d was taken back. That reading was wrong. The same pass prints only its
  iteration 0 line until it ends, and in place_12a it took most of a 19.6 minute stage (14,803
  buffers in 2,782 nets). Neither the ten-minute run nor the 25-minute fenced repair ran long
  enough to show a stall. Alone, ces_pi of e34855d placed with 2.13 ns of slack on the integrator
  loop (5.70 ns arrival against 7.28 ns before).
- A full run of the committed flow on e34855d, left to finish in a clean clone, took 20 minutes
  and placed at WNS -0.496 ns and TNS -39.8 ns. Its worst endpoints are the packetizer's clock-gate
  enables (pktz.rx_path to sg13g2_slgcp_1 GATE, -0.496 ns) and pktz.current_half, logic that
  e34855d did not touch, and no integrator path is among its 25 worst endpoints. Its integrator
  slack was not extracted before this record was written. The run is over the milestone's
  -0.43 ns, so the committed RTL stays the one of place_12a for now.
- The picture shows the configuration unit spread over the northern channel. The plan puts the
  configuration registers beside the PI at the west end of the channels, so the next attempt
  fences ces_cfg next to the PI fence and turns timing-driven placement back on.
