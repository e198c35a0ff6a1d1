Protocol models
===============

The receive path decides, for every pseudowire packet, whether it may be written, where it
goes and when playout may use it. These ordering rules (sequence check, reorder window,
duplicate, late and lost packets, commit and playout positions) are checked in two small
Murphi models in ``model/murphi``. Both are written at the smallest size at which requests
collide: one path, three slots, two payload bytes per slot, eight sequence numbers with
wrap, and two packets between header check and done.

``make model`` builds every run with Rumur (4 threads for the clean runs), compiles the
verifiers with ``cc -O2 -mcx16 -pthread`` and runs each with a limit of five minutes. It is
not part of CI, and takes about six minutes in all. Scratch goes to ``build/murphi``. A run
that exceeds the limit or crashes fails.

Message model
-------------

``record_messages.m`` treats the per-path record as a receiver of messages. The messages
are a header check with any sequence number at any time (so duplicates, reordering, loss,
late packets and a far end that restarts its numbering are all covered), the write of a
packet's slot, the done of a packet, a playout request, and enabling or disabling the path.
A message that the record cannot accept in its state is an error. A write is one message per
packet. Writes to one slot are taken in header-check order, which is what the per-bank FIFOs
give, and a done may follow only its own write. A done may be arbitrarily late, except that a
packet can wait at most four slot ends, which keeps eight sequence numbers free of wrap (the
hardware bounds the wait by the done delay and the FIFO).

It checks:

* ownership: a valid slot is never written with other data,
* data: a packet start plays the slot of the expected sequence number, every valid slot holds
  its own packet, and a slot does not change while it is played,
* order: slots are played in sequence, and a done never marks a slot other than the one its
  packet wrote, nor finds the packet outside the window,
* progress: from every reachable state playout can reach a packet start again and LOPS can be
  cleared again (Rumur liveness, a state satisfying it must be reachable from every state),
  and no state is a deadlock.

Pipeline model
--------------

``receive_pipeline.m`` has one rule per core clock edge. Its nondeterministic inputs are the
framer request of the cycle (our path, another path's read of a bank, or none) and whether a
frame's header check falls on the edge, with its sequence number. Each edge does, in order:

#. packet timers, and which dones are due (timer at ``k_last + 10`` and last write at an
   earlier edge),
#. the SRAM edge: playout reads (ours checked against the expected packet, other paths' as
   blocking) and one FIFO write per bank not read,
#. the record: the request registered at the previous edge, then the header check, then the
   due done checks, all on one record so that the request is applied first,
#. write offers into the bank FIFOs (header check plus 4, the last beat plus 3),
#. the request port register and the read stage for the next edge.

Its tables are the record, the in-flight table (sequence number, slot, stale flag, timer,
written flag), two four-entry bank FIFOs and the slot memory. Slot ``i`` is in bank
``i mod 2``. Frames are at least nine cycles apart, the shortest pseudowire frame. Other
paths read one bank for at most six consecutive cycles and then leave the banks alone for six
cycles. Only the stalls and bypasses of the specification are present: playout reads win the
bank, writes wait in the FIFO, and the request is applied ahead of the header and done checks
of the same cycle. The checks are those of the message model, plus FIFO and in-flight table
overflow.

What the models leave out
-------------------------

* One path, and one 64-bit word per slot. The tag of the current word, packet starts that read
  two words and the eight-bank interleave are not modelled. Bank conflicts between paths appear
  only as other paths' reads.
* Payload bytes are not modelled one by one. A slot holds the sequence number and the length
  class (right or wrong) of the packet that wrote it.
* The parser, LEN, padding and the configuration timing are not modelled. A wrong length is a
  property of the packet.
* The valid bits are kept by slot index. The RTL keeps them relative to the head and reads
  them at a packet's distance, which the models do not follow.
* Recovery events, the PI engine and the counters are not modelled.
* The pipeline model does not toggle ``rx_enable`` (the message model does), and it does not
  check liveness, because Rumur's liveness pass takes far more than five minutes.
  Re-acquisition after LOPS is reached in it through gaps.
* Both models hold back playout once a packet has waited four slot ends. With a sequence space
  of eight this keeps a late packet late, which the real space of 65,536 does without help.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 38 30 16 16

   * - run
     - change
     - result
     - states
   * - ``record_messages``
     - none
     - no error
     - 450 k (5 s)
   * - ``record_messages_bad_length``
     - wrong-length copies allowed
     - no error
     - 2.3 M (29 s)
   * - ``receive_pipeline``
     - none
     - no error
     - 443 k (7 s)
   * - ``receive_pipeline_done_first``
     - done checks before the header check
     - no error
     - 443 k (6 s)
   * - ``receive_pipeline_bad_length``
     - wrong-length packets allowed
     - no error
     - 1.3 M (25 s)
   * - ``record_messages_no_twin``
     - wrong-length copies allowed, a later twin not dropped
     - valid slot holds another packet
     - 1.2 k
   * - ``record_messages_early_done``
     - done before the write
     - valid slot holds another packet
     - 14
   * - ``record_messages_write_order``
     - writes to one slot in any order
     - valid slot holds another packet
     - 1.3 k
   * - ``record_messages_no_stale``
     - no stale flag at adoption
     - window drop at done
     - 573
   * - ``receive_pipeline_no_twin``
     - wrong-length packets allowed, a later twin not dropped
     - valid slot rewritten
     - 12 k
   * - ``receive_pipeline_done_before_request``
     - done judged on the record before the request
     - valid head under a gap
     - 45 k
   * - ``receive_pipeline_done_before_write``
     - done at ``k_last + 10`` without waiting for the write
     - valid slot holds another packet
     - 47 k

The seeded runs are part of ``make model`` and must stop on the property named. They run on
one thread, so that the trace is the same every time. Each
counterexample is written out as a bench scenario in ``model/murphi/counterexamples.txt``,
which the ``murphi`` bench run turns into stimulus.

Findings
--------

* A wrong-length packet with the same sequence number as a packet still in flight corrupts
  the slot. Both pass the header check, because the slot is marked valid only at the first
  one's done, and the second one's bytes land after the first one's. The first is accepted and
  the slot is played with the second one's bytes, while the second is counted as a length
  drop. Identical duplicates are harmless, so the case needs two different packets with one
  sequence number within about ten cycles of each other. The adopted rule drops the later
  packet as a duplicate at its header check while the earlier one is in flight and not
  stale, instead of letting the later one supersede it (interface specification, Header
  check). Both models carry this rule, so their bad-length runs find no error, and the
  ``no_twin`` runs, which drop it, stop on the case. The ``murphi`` bench cases do not yet
  contain this case.
* The request-first rule is needed. A done judged on the record from before the request of
  the same cycle marks the head valid while the request starts it as a gap. With ``L`` = 1 the
  slot would stay valid after the head has moved, and its data would be played one ring later
  under another sequence number.
* The done must wait for the packet's last write. A done at ``k_last + 10`` with the last word
  still held in its FIFO by reads of other paths marks a slot valid that still holds the
  previous lap.
* Write order per slot is the only thing that protects a re-acquired slot from the late
  writes of a packet from before the re-acquisition. Two writes to one word always share a
  bank FIFO, so any write path must keep that FIFO in arrival order and never let a later word
  pass.
* Each in-flight packet needs a stale flag set when its path adopts a packet. Without it the
  done of a packet from before the adoption is judged against the new record.
* The window step of the done check is never reached, and the slot found at the done always
  equals the slot the packet wrote. Distances only shrink while a packet is in flight. The RTL
  needs no slot comparison at the done, and ``CNT_WINDOW`` only counts header checks.
* The order of a header check and a done of one path in one cycle does not matter. Both
  orders pass.
* With other paths allowed to block a bank with no pause, two and then three in-flight
  entries overflowed. The in-flight table must be sized from the worst done latency (see the
  specification's FIFO depth section). In the model's environment two entries suffice.
* From every reachable state the path can play packets again and clear LOPS, so acquisition
  recovers from any loss, delay step or sequence restart.

Decisions
---------

These choices were made in writing the models, where the rules left room:

* Writes to one word land in arrival order, and a word offered at an edge can be written at
  the next edge at the earliest.
* The done edge is ``max(k_last + 10, c + 1)`` for the packet's last write at edge ``c``.
* Re-acquisition is detected by a stale flag per in-flight packet, set at every adoption of
  its path.
* Any sequence number may arrive at any time. Nothing in the models relies on the far end
  behaving.
* Other paths' reads come in runs of at most six cycles with six quiet cycles after each.
  This is milder than the worst request order of the specification and is what keeps the
  in-flight table at two entries in the model.
