Size runs at 16 and 12 paths
============================

The requirements estimate the block at about 31,000 cells and accept 12 to 24 paths. We
synthesized the full RTL with the flow's script (flow/synth.tcl, delay-mapped ABC without
buffering, clock gates inferred ahead of dfflibmap) at the planned 16 paths and at 12.

.. list-table::
   :header-rows: 1

   * - PATHS
     - cells (no buffers)
     - registers
     - clock gates
     - area with SRAMs, um2
   * - 16
     - 69,488
     - 18,895
     - 560
     - 2,790,039
   * - 12
     - 59,206
     - 16,027
     - 452
     - 2,577,458

From these two points a path costs about 717 registers and 2,570 cells, and about 7,400
registers do not scale with the path count (bank write FIFOs, SRAM capture registers, the
response buffer and the pipelines). 24 paths would give about 90,000 cells. 12 paths is the
accepted setting nearest the estimate, so PATHS defaults to 12 from commit e67861b. No function
was removed to reach a size.

The locked planned size is 62,000 cells, twice the requirements' estimate. The size check allows
1.5 times that. We list the difference in signoff/pending (ces-planned-cells) rather than rely on it.

The largest contributors at 16 paths (first synthesis, by unit): configuration registers,
counters and read-back 18,000 cells; playout and the path records 15,000; jitter-buffer FIFOs and
capture 8,800; packetizer 9,100; PI 6,900; NCO 5,900.
