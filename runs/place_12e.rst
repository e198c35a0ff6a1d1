Integrator loop and per-path decisions
======================================

The prefix-adder change of e34855d gave the integrator loop 1.09 ns when the whole block was
placed, short of the 1.5 ns kept for the ECO, and moved the worst paths to the packetizer's
clock-gate enables (-0.496 ns). Both had the same kind of cause: a ``PATHS``:1 read of
per-path state followed by a compare or an add, with the result fanned out to every path.

Four RTL changes went into the run, all with unchanged cycle behaviour at the ports:

- ``ces_pi``: the state array is written from P3, one edge after the add, and the entry for
  P2 is read in P1. A sum still in P3, or the sum of the event just ahead, is taken from the
  P3 register. The loop is now a register, a 2:1 select, the prefix adder and the
  saturation into P3, with the array and its write fan-out off the loop. Entries hold
  saturated values, so the limit flags of e34855d are gone.
- ``ces_pi``: ``FNOM`` is selected a cycle earlier into a P3 register, which takes the 12:1
  select off the frequency-word path into the NCOs.
- ``ces_pktz``: each path works out its own start, last byte, word end, half-full and
  keep or block decision, so gate and register enables wait only for the path decode.
  The ready-queue entry is written one cycle later, still at least a cycle before the last
  word of the payload reaches the SRAM.
- ``ces_playout``: each path computes its own next record values. The 12:1 read of the
  requested path feeds only the SRAM read addresses and the answer.

The INTEGRATOR read-back now shows the value at E-3 or E-2, inside the specified E-4 to E-1.
The bench passes at 12, 16 and 24 paths. Old and new units were also run side by side on
random stimulus for 200,000 cycles each, outside the repository, with no mismatch where the
specification fixes the outputs.

Placements with the committed flow of the time (density 0.62, timing-driven only), slow
corner, ideal clocks. The loop figure is the worst setup slack into the P3 integrator
register, measured with ``report_checks -to`` on its D pins after ``estimate_parasitics
-placement``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS / TNS (ns)
     - integrator loop (ns)
     - worst gate enable (ns)
     - cells
   * - place_12a
     - 9c61c1f
     - -0.279 / -0.414
     - +0.044
     - +0.322
     - 59,671
   * - e34855d
     - e34855d
     - -0.496 / -39.8
     - +1.088
     - -0.496
     - 60,565
   * - place_12e
     - this change
     - +0.066 / 0
     - +2.566
     - +1.085
     - 62,670

.. image:: place_12e/layout.png
   :width: 100%

Cells rose by 2,105 (3.5%), almost all from the per-path adders in playout, and the area
without buffers by 0.6%. The worst endpoint of place_12e (+0.066 ns) runs from
``playout.req_q`` through the 12:1 byte-quad select to the jitter-buffer read address. Hold
with ideal clocks is -0.527 ns on SRAM DIN, which the SRAM clock offset of the clock tree
covers. place-check and signoff --early were not run on this placement, which used the
flow before the routability change of place_12c.
