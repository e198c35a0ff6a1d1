Verification
============

The testbench replays cases that the Python reference model writes, eleven runs for each path
count and twelve for the ECO revision, and compares every egress beat, framer answer and
frequency word with the model. A case lists the data packets and configuration responses in
the order that the interface gives them, and the bench also fails a packet of one stream that
leaves ahead of an earlier packet of the other. Where the interface leaves that order open (a
data packet completing while a response's template commands may still run) the model stops the
case, so the generated cases avoid it. The runs at 12 paths are the ones that sign-off reads.
``make test`` also builds and runs the bench at 16 and 24 paths, the four-state check in
Icarus, its planted fault, and the ECO revision's bench with its case check.

The ``egress`` run has three parts, each after its own reset: one path at a time at the framer
rate bound and above it, responses and data packets completing near one edge, and a held
egress with payloads whose bytes come tens of cycles apart. The last part is kept inside
``egress`` because the bench may have twelve runs and the ECO revision uses all of them. In it
the egress is held behind a 168-byte payload (80 at 24 paths) while another path's payload
and two of a third path's queue behind it, and the third path's next payload starts with its
bytes 20 to 50 cycles apart (``T`` 26 to 34, ``P`` 1 to 33). The egress frees the older half
before the payload's first word ends, so the payload is kept with its first byte's
timestamp; once the egress is held past the eighth byte, so that the payload is discarded
and counted. Then eight paths with short payloads, bytes 0 to 50 cycles apart and egress
stalls of 100 to 600 cycles run for 12,000 cycles. A byte that would end a first word while
the egress's time bounds leave the judgement open waits a cycle, so the model decides every
judgement. On the RTL of release 1.1, which dropped such a payload at its first byte, the
``egress`` run fails with 1,089 of 1,283 data packets matched, and a case of the random part
alone fails with 106 of 172.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. With the default
seed (``signoff run --only mutants``) the draw of the present RTL catches 28 of 30 and 20 of
20, and the draw before RTL freeze caught 27 of 30 and 19 of 20. Every survivor of these
draws was read and answered as below.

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
   * - ``ces``: the valid and ready terms of the ingress last beat that ends a request for the
       response order stuck at 1
     - A test gap. The bench drove ``s_axis_tlast`` only with ``s_axis_tvalid``. The
       ``egress`` run now pauses a request before its last word with ``s_axis_tlast`` high,
       so under the mutant the response is placed ahead of data packets that complete before
       it. Caught.
   * - ``ces_cfg``: the template-read term of the read decode stuck at 0
     - Equivalent. The data word written into a template read's word-1 entry is always
       overwritten by the template data before the response completes.
   * - ``ces_tx_build``: the response ready flag is never reset
     - Equivalent. The flag is loaded at every edge from the first pipeline stage, which the
       core reset clears, so a value left from before a reset lasts at most until the first
       edge after it. Each reader of the flag, the response word capture in ``ces_tx_build``
       and the read-out of ``ces_cfg``, also needs ``resp_valid`` or the send state. The same
       reset clears both, and they are set again three edges after a request's header at the
       earliest. Sign-off proves this mutant equivalent on the base design, and on the ECO
       revision its proof runs out of time.

Draws with other seeds (``--seed 2`` and ``--seed 3``) were used to find more gaps. They
first caught 20 of 30 and 26 of 30, and showed untested counters, per-path fill and loss
settings, failed reads, timebase edges and overrun on two paths only. After the tests were
extended they catch 26 and 28 of 30. Because the tests were improved against these two
draws, their figures are not independent samples. Their remaining survivors are deep
corners that are not tested (waiting-table entries 2 and up and one queue entry, only
reachable while a bank is held for the longest time the design allows, and a done that is
both stale and a duplicate) and five mutants that are equivalent or lie in cases the
interface leaves free.

Coverage is 99.0% of lines and 97.8% of branches.

ECO revision
------------

The ECO revision is tested by the same testbench on the patched copy of the RTL
(``make eco-run``, or the bench of ``signoff/ces_eco.toml``). It has twelve runs. Ten are
the base runs other than ``config``, whose cases the model gives unchanged with its
``anti_windup`` option, which ``make eco-cases-check`` shows by regenerating every case.
Those runs never set ``lops_hold``, so they check cycle for cycle that the ECO revision with
the bit clear is the base design, LOPS episodes of ``order``, ``depth`` and ``murphi``
included. The other two read their cases from ``tests/cases/eco/p12``. The ``lops`` case
plays three parts in sequence, each after its own reset, so that the bench keeps within
sign-off's twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - run
     - part
     - content
   * - ``config``
     -
     - the base case from the ECO model. Its write of 0xFFFF0305 to ``GAINS`` sets
       ``lops_hold``, which reads back as 1 here.
   * - ``lops``
     - hold
     - three paths in play with the bit set. One path loses its packets, declares LOPS,
       re-acquires after a delay step and clears LOPS five packets later, while the other two
       keep integrating. Status, frequency words and integrators are read before the loss, in
       ``ACQUIRE``, in LOPS and after it. The same outage is then repeated with the bit clear.
   * - ``lops``
     - edges
     - one-byte packets in every cycle. The loop saturates high, then a gap declares LOPS
       with five events in flight (held) and one six cycles ahead (not held). After
       re-acquisition with a clear count of 8 only the second packet is held. The entry is
       repeated with the loop saturated low and a small step six cycles ahead, and once more
       with a second path whose events alternate with the held ones.
   * - ``lops``
     - toggle
     - a path in LOPS plays its first packets with the bit clear. ``GAINS`` is then written
       three times (set, clear, set) with packet starts accepted at ``E - 7``, ``E - 6`` and
       ``E - 5`` of each write and ``KP`` changed with the bit, and the rest of the LOPS window
       is played with events of another path in between.

The function run of the ECO revision (``signoff run signoff/ces_eco.toml --only
lock,design,bench,coverage,mutants,faults``, default seed, at 97f8511) passes. Its twelve runs
take 7.6 s of simulation together, with a layout run on the machine, within sign-off's 40 s,
and ``egress`` (3.5 s) and ``depth`` (1.7 s) are the longest.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision
   * - lines covered
     - 99.0%
   * - branches covered
     - 97.8%
   * - mutants caught, all modules
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20

The three survivors are the ``e_path`` reset, the held-data term of the response completion
and the reset of the response ready flag, all answered in the table above. The ingress
last-beat mutant of this draw is caught by ``egress``.

No mutant of that draw falls on the changed lines, so the changed logic has planted faults of
its own in ``signoff/ces_eco.toml``. Each is patched into the copy after ``make eco-rtl``, and
``signoff run signoff/ces_eco.toml --only faults`` finds every one caught by the bench.

.. list-table::
   :header-rows: 1

   * - fault
     - first failing run
   * - the hold takes any path's LOPS flag
     - ``lops``
   * - the flag is selected with the P1 path select, one event early
     - ``lops``
   * - the sign bit of the integrator step is not gated
     - ``lops``
   * - ``lops_hold`` is set by the core reset
     - ``config``
   * - ``GAINS`` reads ``lops_hold`` as 0
     - ``config``

Four more edits were run on the bench and not kept as faults, because the ones above cover
them. The hold stuck at 0, the hold without the enable, the write taking bit 15 and a step
gated in bit 0 only each failed the hold part and at least one other part, when the parts were
still cases of their own. Both ECO runs also fail on the base RTL, so each part sees the hold.

.. list-table::
   :header-rows: 1

   * - run on the base RTL
     - ``fr_rclk_en`` mismatches
     - packet mismatches
   * - ``lops``, hold part
     - 2,267
     - 7
   * - ``lops``, edges part
     - 2,170
     - 6
   * - ``lops``, toggle part
     - 351
     - 3
   * - ``config``
     - 0
     - 1

The parts are counted on prefixes of the ``lops`` case, generated up to the end of each part.

Known weaknesses
----------------

- A response with template commands is checked against data packets only outside the time
  that its template accesses may take, because the interface bounds that time without fixing
  it. The ``egress`` run places data packets before that time and after it.
- The ``depth`` case carries the all-path sweep as well as the depth tests, so the case files
  are about 12 MB.
