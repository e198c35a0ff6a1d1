Run table
=========

Every run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 250 ps setup uncertainty, before the clock tree (ideal clocks), so hold figures only show
where the planned SRAM clock offset and hold repair must act. Overflow is from a trial global
route after placement. No run has reached routing yet, so DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL / flow)
     - stage reached
     - cells (no buffers)
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - core um2 (util.)
   * - synth_16
     - 6ed82ea / not committed
     - synthesis
     - 69,488
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - synth_12
     - e67861b / not committed
     - synthesis
     - 59,206
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place_16a
     - 6ed82ea / not committed
     - placement
     - 69,540
     - -1.322
     - -634
     - not reported
     - not run
     - n/a
     - 5,809,890 (52.9%)
   * - place_12a
     - ef8c7ae / 022745b
     - placement
     - 59,671
     - -0.279
     - -0.414
     - -0.532
     - 7,891
     - n/a
     - 5,350,176 (52.8%)

   * - place_12b
     - e34855d / working tree, not committed
     - global placement (repair did not finish)
     - 60,565
     - not measured
     - not measured
     - not measured
     - 493 (before repair)
     - n/a
     - not recorded

Records: size_12_16.rst (synth_16, synth_12), place_12a.rst (place_16a, place_12a), place_12b.rst (fenced attempt).
