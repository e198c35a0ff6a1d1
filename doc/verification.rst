Verification
============

The testbench replays cases that the Python reference model writes, nine runs for each path
count, and compares every egress beat, framer answer and frequency word with the model. The
runs at 12 paths are the ones that sign-off reads. ``make test`` also builds and runs the
bench at 16 and 24 paths, the four-state check in Icarus and its planted fault.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The draw of the RTL
before RTL freeze (``signoff run --only mutants``, default seed) caught 27 of 30 and 19 of 20.
Every survivor of that draw was read and answered as below.

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
   * - ``ces_rx_reorder``: bit 0 of the byte-mask select stuck at 1
     - A test gap. A frame with a LEN field of 1 to 16 that ends after payload bytes 0 and 1,
       with its slot starting in the upper half of a word, queues one extra write. The
       ``depth`` run now holds a bank with two queued words and sends such a frame, so
       ``s_axis_tready`` falls under the mutant. Caught.
   * - ``ces_rx_reorder``: the path of a waiting entry is never reset
     - Equivalent. The path is read only while the entry is valid or leaving, the edge that
       makes an entry valid loads its path, and the core reset clears the valid and leaving
       flags.
   * - ``ces_cfg``: the held-data term of the response completion stuck at 1
     - Not caught. The response content is unchanged but the response leaves one cycle
       earlier. The interface leaves the response time free within the egress bounds, so a
       bench written from the specification cannot see it. It stays a listed survivor.
   * - ``ces_tx_build``: bit 8 of the release entry stuck at 1
     - Equivalent. Issue stops at five queued beats and a data packet has at least nine, so
       no earlier last beat is waiting when a last beat issues and entry 1 is never read.
   * - ``ces_cfg``: the template-read term of the read decode stuck at 0
     - Equivalent. The data word written into a template read's word-1 entry is always
       overwritten by the template data before the response completes.

Draws with other seeds (``--seed 2`` and ``--seed 3``) were used to find more gaps. They
first caught 20 of 30 and 26 of 30, and showed untested counters, per-path fill and loss
settings, failed reads, timebase edges and overrun on two paths only. After the tests were
extended they catch 26 and 28 of 30. Because the tests were improved against these two
draws, their figures are not independent samples. Their remaining survivors are deep
corners that are not tested (waiting-table entries 2 and up and one queue entry, only
reachable while a bank is held for the longest time the design allows, and a done that is
both stale and a duplicate) and five mutants that are equivalent or lie in cases the
interface leaves free.

Coverage with the extended cases is 98.1% of lines and 96.1% of branches.

Known weaknesses
----------------

- The bench matches data packets and configuration responses separately, so the interface
  rule that a response leaves after the data packets already queued when it became ready is
  not checked. The RTL fixes that order a few cycles after the completion edge that the
  interface names.
- The ``depth`` case carries the all-path sweep as well as the depth tests, so the case files
  are about 12 MB.
