Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan. Each fault below was shown with a failing case, checked against the kit's data, and
fixed in the plan unless the row says otherwise. A second review covered the architecture
changes that followed, and the protocol models and the sizing work added later findings.
Cases 7 to 9 of the second table come from the timing closure of flow_13b, not from a review.
Bench runs are named as in the testbench (``workload``, ``resets``, ``burst``, ``order``,
``depth``, ``txrate``, ``timebase``, ``config``, ``murphi``, ``receive``, ``egress``, ``txheld``, and the
ECO revision's ``lops``).
Layout runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-byte packets requested on one path in every cycle. A single prefetched word per
       path comes back every 2 to 3 cycles over the SRAM round trip, so most requests get
       all ones although the data is stored.
     - high
     - Reads on demand within a fixed answer latency of 6 cycles. The timestamp is in the
       slot's first 4 bytes and consecutive words are in different macros, so a packet
       start reads at most two macros.
     - ``burst`` (every answer and frequency word checked, ``event_pct`` and
       ``framer_tx_pct`` at 100)
   * - R2
     - A delayed packet arrives after playout has played its slot as a gap. It is stored,
       played one ring later, and its stale event winds the integrator up.
     - high
     - One record per path beside playout. A gap moves the expected sequence on, and a
       packet whose slot playout has reached is dropped at the header check and again at
       the done.
     - ``order`` (late packet one cycle before, at and after playout reaches its slot),
       Murphi message model
   * - R3
     - The last word of a packet waits in the write queue, the slot is marked valid at
       ``tlast``, and playout reads the previous lap.
     - medium
     - The done waits for the packet's last write, and playout reads only valid slots.
     - Murphi pipeline model, ``murphi`` (playout waiting on the slot being written)
   * - R4
     - A header word per slot costs depth, and at short payloads the buffer holds far less
       than its size suggests.
     - medium
     - A 4-byte timestamp per slot, the length from the path's configuration, and slots
       packed at 4 bytes. The specification gives the depth for each payload length.
     - ``depth`` (buffer filled to its stated depth without loss, then one packet more)
   * - R5
     - Sixteen paths of 8-byte payloads at one framer byte per cycle need 137% of the
       egress, halves are overwritten, and a count of stored bytes still reads 100%.
     - medium
     - The specification states the minimum payload for the full framer rate. Overruns are
       counted, and ``framer_rx_pct`` counts bytes sent on egress.
     - ``txrate`` (at the bound, and below it with overruns counted and other paths intact)
   * - R6
     - ``ref_rst_n`` alone in mid-traffic clears the Gray register in one step, the core can
       sample a mixed value, and the local timestamp jumps on every path.
     - high
     - A step other than 0 or 1, or the synchronized reference reset, is a timebase restart.
       Events are dropped while the timebase is invalid and every path takes a new offset.
     - ``timebase`` and ``resets`` (reference reset at its minimum length, frequency words
       checked across it)
   * - R7
     - A lost packet leaves the previous lap's length and timestamp in its slot, so playout
       either replays stale bytes with an old event or skips the slot and shifts the stream.
     - high
     - Every accepted packet has the configured length, other lengths are dropped and
       counted, and a gap is played as that many all-ones bytes with no event.
     - ``order`` (single and burst losses, byte and event checked)
   * - R8
     - LOPS declared at receive holds the events of packets buffered before the loss and
       releases before the first packets after it are played. At the east end it also needs
       long nets to the PI engine.
     - medium
     - LOPS lives in the record and is derived from playout's own gaps. The PI engine sits
       beside the records, and the ECO selects the event's flag at the integrator stage.
     - ``order`` (loss, LOPS and recovery), and the ECO revision's ``lops`` run (with and
       without the enable bit)
   * - R9
     - At 24 paths an 11-word template per path needs 264 words, so paths 16 to 23 overwrite
       paths 0 to 7.
     - medium
     - The template holds only unstamped bytes (34 with VLAN and two labels), the stride is
       ``floor(256 / PATHS)`` words, and writes past it are rejected.
     - own builds of RTL and bench at ``PATHS`` = 16 and 24, ``config`` (write past the
       stride)
   * - R10
     - The strips reach the east edge, so ingress writes to the northern buffers and
       configuration writes to the template SRAM detour 4.8 mm through the west zone.
     - medium
     - An east column of about 100 um without macros carries the north-south routes, and
       the core grows to about 2,880 x 1,440 um.
     - runs/place_12c.rst and runs/flow_12f.rst: with the east column and the middle-strip
       gaps free of cells, the overflow sits around the centre macro of the middle strip,
       not at the east column or the channel mouths; the global route of flow_12f ends
       with 51 overflows
   * - R11
     - With the SRAM clock 0.6 ns early, DIN hold at the slow corner is about -0.07 ns with
       derates on all 576 DIN bits, and the offset halves at the fast corner.
     - medium
     - A planned offset of about 0.9 ns at the slow corner, checked at both corners, with
       delay cells where it falls short.
     - ``make check-clocks`` on flow_17a's final database passes, with offsets of 0.734 to
       1.062 ns (slow) and 0.267 to 0.438 ns (fast) against the register mean, and
       sign-off's hold check passes at every corner on flow_17a and eco_layout_17a
       (runs/flow_17a.rst, runs/eco_layout_17a.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 28 20

   * - case
     - failing case
     - resolution
     - change
     - covered by
   * - 1
     - After a delay step or an outage every packet is late or outside the window, and the
       path drops everything for good.
     - fixed
     - ``ACQUIRE`` at enable and at LOPS adopts the next packet's sequence number, fills to
       ``F`` and plays with a new timestamp offset.
     - ``order`` (delay step and outage), Murphi message model (playout always recovers)
   * - 2
     - Transmit timestamps include the time a packet waits for the egress.
     - fixed
     - The timestamp is taken at the first framer byte of a payload, held by its path until
       the payload's first word is judged and then kept with its half.
     - ``txrate`` (timestamps against first-byte cycles with ``m_axis_tready`` stalls),
       ``txheld`` (payloads that start while both halves wait behind a held egress)
   * - 3
     - The far end restarts its timestamps, the phase error is huge, and the recovered clock
       runs to its limit.
     - fixed
     - An error beyond ``EMAX`` takes a new offset and leaves integrator and frequency alone.
     - ``timebase`` (far-end restart, frequency words against the model)
   * - 4
     - Short packets padded to the Ethernet minimum are dropped for their length.
     - fixed
     - ``LEN`` is parsed, the payload is ``LEN - 16`` when it is not 0, and padding is
       ignored. Templates set ``LEN`` for short packets.
     - ``burst`` (padded one-byte packets), ``order``
   * - 5
     - With the register leaves late in the tree, clock insertion eats the 2.75 ns that a
       framer output has from the clock port.
     - resolved in the constraints
     - The constraints count every port budget from the mean clock arrival at the
       registers, so insertion delay does not come off the 2.75 ns. The early branch first
       planned would move the framer registers away from the mean and is not built. The
       specification's Port budgets section gives the remaining margin.
     - Sign-off run on flow_13b, ``func``, with the built tree. Worst setup / hold slack in
       ns at the slow, typical and fast corners:

       * ``fr_rx_valid``, ``fr_rx_path``, ``fr_rx_data``: +0.372 / +0.886, +1.338 / +0.454,
         +1.867 / +0.239
       * ``fr_tx_req``, ``fr_tx_path``: +0.256 / +1.018, +1.233 / +0.566, +1.778 / +0.332
       * ``fr_tx_valid``, ``fr_tx_data``: +1.709 / +0.827, +2.058 / +0.539, +2.249 / +0.379
       * ``fr_rclk_en``: +1.394 / +0.792, +1.837 / +0.517, +2.093 / +0.365

       The 41 framer port registers were 0.39 to 0.64 ns after the mean arrival at the slow
       corner, and 23 of them exceeded the 0.5 ns of the port-register skew check (figures
       from ``scripts/framer_ports.tcl`` on the run's views). On flow_17a sign-off's clocks
       check passes with 0 of 141 port registers over 0.5 ns (worst 0.216 ns at slow), and
       the worst framer output reads +1.990 ns of setup slack at slow (``fr_tx_data[1]``).
   * - 6
     - Paths aligned in one bank block that SRAM for many cycles, and ingress stalls.
     - fixed
     - Playout keeps a current word per path and reads only for a new word or a packet
       start, and each bank has a 4-entry write FIFO. A run of blocked cycles is at most
       ``PATHS`` with paths served in turn, and at most ``2 * PATHS`` in the worst request
       order (a slot starting in the previous slot's last word, or a ring wrap, gives a path
       two reads of one bank). Words for one bank are at least 8 cycles apart, so 4 entries
       hold a run of 24 cycles, and ``s_axis_tready`` falls at 3 entries for longer runs.
     - ``depth`` (nine paths read one held bank for 18 edges while three one-word packets
       queue there, and ``s_axis_tready`` falls for one cycle), Murphi pipeline model. The
       ``workload`` run is not arranged to align the paths.
   * - 7
     - Sign-off counts 33,006 of 102,042 timed endpoints under exceptions, so a third of the
       block could be timed against bounds rather than its clocks.
     - no fault, low severity
     - None needed. The figure counts each endpoint once for every exception and mode, and
       each bound has a hold false path on the same paths. In ``func`` 40 endpoints are
       under an exception, all inputs of the Gray and reset synchronizers, and no
       register-to-register path is. Of the 16,463 in ``shift``, 16,422 are register reset
       pins that the bypass drives, bounded at 8.5 ns. The specification's Clocks and crossings
       section gives the count per exception.
     - exceptions check of the sign-off run on flow_13b, ``scripts/exception_cover.tcl``
       on its views
   * - 8
     - Path selects and enables that fan out to every path record miss setup at the slow
       corner: 1,005 endpoints, worst -1.121 ns from ``cfg.cfg_rx_enable[9]`` to
       ``playout.valid_q[218]``, most of them the done check into ``playout.valid_q`` (354)
       and the statistics counters (343).
     - met in the current layouts, high severity
     - The worst paths were 18 to 31 stages with one heavily loaded driver (a
       ``sg13g2_buf_1`` into 216 fF on the worst), and the tree took up to 1.31 ns from
       the register-to-register ones. The ECO's repair read the wires 0.5 ns better than
       sign-off's maximum RC. The run records give the changes that closed the misses.
     - runs/setup_bins_13b.rst; sign-off's slack check passes on flow_17a (setup +0.158 ns
       at slow) and on eco_layout_17a's record run (+0.106 ns)
   * - 9
     - Clock-gate enables are checked at the gate's clock pin, on a branch about 2 ns ahead
       of the launching leaves, and 34 of them miss setup (worst -0.750 ns, from
       ``playout.req_path[3]`` to a playout gate).
     - met in the current layouts, medium severity
     - The gates' branch had to come closer to the leaves' insertion. The run records give
       the changes that closed the misses.
     - runs/setup_bins_13b.rst (playout-request and configuration bins); sign-off's slack
       check passes on flow_17a and on eco_layout_17a's record run

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 28 20

   * - row
     - failing case
     - severity
     - resolution
     - covered by
   * - L1
     - A packet and a wrong-length packet with the same sequence number within about ten
       cycles both pass the header check. The first is accepted and its slot is played with
       the second one's bytes.
     - low
     - fixed. At the header check a packet is also dropped as a duplicate (``CNT_DUP``, no
       writes) while an earlier packet of its path with the same ``SEQ`` has passed its
       header check and not yet had its done check, unless that earlier packet is stale.
     - Murphi runs with wrong-length packets, which show the case under the old rule. The
       ``murphi`` bench cases do not yet contain counterexample 3.
   * - L2
     - Dones complete out of order, and a blocked bank can hold a done for 57 cycles at 24
       paths, so a table of two or three in-flight packets overflows.
     - medium
     - fixed. The in-flight table is sized from the worst done latency (6 entries at 12
       paths, 7 at 16, 9 at 24).
     - Murphi pipeline model, ``workload``
   * - L3
     - A tag alone cannot serve bytes of the current word, because another path's read of
       the same bank overwrites the capture register.
     - high
     - fixed. Each path keeps its current word with the tag.
     - ``burst``, ``workload``
   * - L4
     - At 16 paths the 2 KiB region holds only 7 whole slots of 260 bytes at 256-byte
       payloads (7.0 ms), less than its size suggests.
     - low
     - fixed in the specification's depth tables, which count whole slots (10 slots,
       10.0 ms, at the built 12 paths).
     - ``depth``
   * - L5
     - The reset format (``N`` = 15 of 132 bytes) needs 1,980 bytes, more than the 1,360 of a
       path at 24 paths, so an enabled path overruns its neighbour.
     - medium
     - fixed. The reset ``N`` is ``min(15, floor(8 * DEPTH_WORDS / 132))``.
     - own build at ``PATHS`` = 24, ``config``
   * - L6
     - The framer rate bound is conservative, so a test just below it sees no overrun.
     - low
     - none needed. Overrun tests hold the egress or use payloads that are collected in
       fewer cycles than their packets take beats.
     - ``txrate``
   * - L7
     - At 12 paths the stride allows 84 template bytes, but the 6-bit length field stops at
       63.
     - low
     - fixed. ``T`` is at most ``min(4 * STRIDE, 62)``.
     - ``config``
   * - L8
     - One path takes every framer byte at ``T`` = 34 and ``P`` = 17. Its first beat comes
       11 cycles after completion and a half is freed after the packet's last beat, so 13 of
       40 payloads are discarded, and none only from ``P`` = 29.
     - high
     - fixed. A payload is judged at the end of its first word, a half is freed by the read
       of its last word, and a packet is prepared in the cycle it is picked. The
       specification derives the latency condition beside the bound.
     - ``egress`` (one path at the bound for every ``T``, and up to 12 bytes above it)
   * - L9
     - A request without commands is complete at ``k_last + 1``, but a data packet that
       completes up to 11 cycles later leaves before its response. With three packets
       queued behind a stall, a response can also pass the second when it becomes ready
       just after a packet has started.
     - medium
     - fixed. Both kinds are counted at fixed delays after their completion edges, and a
       response is picked only after its place is known. The testbench checks the order of
       the two streams.
     - ``egress`` (a payload swept over each kind of response, and a response swept over a
       drain of three packets)

Release 1.1 plan
----------------

The plan for release 1.1 (power and area recovery on the signed-off block, both revisions)
was reviewed before its runs. Each row names the run or check that covers it. A row whose
run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 28 20

   * - row
     - failing case
     - severity
     - resolution
     - covered by
   * - P1
     - Power recovery resizes or unbuffers the integrator loop's cones, and the ECO, which
       takes about 0.83 ns of the loop's routed slack, then misses timing.
     - high
     - The loop (``pi.freq_integ`` and its cones) stays out of every recovery step, the base
       must keep +1.0 ns routed at sign-off's slow corner, and every run record reports the
       loop's slack. The tree, global-route and ECO stages of the base repair the loop with
       1.0 ns more setup uncertainty at its capture pins (``flow/settings/loop.tcl``), since
       the committed flow without it read +0.139 ns at global route (flow_16a).
     - the integrator row of each run record: flow_17a +1.095 ns after the tree, +0.965 ns at
       global route and +1.658 ns in its final stage at slow (runs/flow_17a.rst);
       eco_layout_17a in the netlist form +0.924 ns in its final stage, so the ECO takes
       0.734 ns of the base's margin (runs/eco_layout_17a.rst). The form that rebuilt the
       adder missed by 0.464 ns on flow_16b (runs/eco_layout_16b.rst)
   * - P2
     - Hold judged at the fast corner alone passes where sign-off misses at the typical
       corner (flow_13b: -0.073 ns typical, -0.004 ns slow).
     - high
     - Every flow stage loads the typical Liberty and, after routing, the nominal
       extraction, so hold is repaired and reported at slow, typical and fast.
     - flow_17a (runs/flow_17a.rst): hold over the three corners +0.054 ns routed before the
       ECO and +0.060 ns in the final stage; eco_layout_17a +0.060 ns in its final stage;
       sign-off's slack check passes at all three corners on flow_17a's whole run and its
       release run and on eco_layout_17a's record and release runs, with ``func`` hold of +0.188, +0.110
       and +0.060 ns at slow, typical and fast in each
   * - P3
     - A tree built with weaker buffers leaves more routed leaves over the ECO's leaf-slew
       trigger, whose regrouping then adds buffers and scan hold cells (flow_13b: 514 leaves,
       744 buffers, 305 hold cells).
     - medium
     - The trigger moves with the tree (0.18 ns at slow, about 120 ps at typical), and the
       ECO log's count of leaves over it and ``make check-clocks`` are read after each round.
     - flow_17a (runs/flow_17a.rst): 15, 0 and 0 leaves over the trigger in its three ECO
       rounds (24 groups buffered in the first, 21 of them on ``ref_clk``), 1, 3 and 0 scan
       hold cells, and ``make check-clocks`` passes on the final database (not run between
       the rounds); eco_layout_17a's repair round found no leaf over the trigger
   * - P4
     - A calibration of the estimate against extraction that only a routed run can measure
       makes a clean rebuild differ from the run it came from.
     - medium
     - The ratio is committed as a generated file (``flow/settings/wire_scale.tcl``, by
       ``make wire-scale``) with the run it came from, and the final stage measures it again
       and fails beyond 10%.
     - flow_17a (runs/flow_17a.rst): detailed route -0.039 ns before the ECO with the scale,
       against -1.133 ns without it (flow_15a), and its final stage's drift check passes
       (extraction 0.985 times the scaled estimate on signal nets, 1.022 on clock nets).
       flow_17a was built by ``make flow`` from an empty build folder at d6db228 and
       eco_layout_17a by ``make eco-layout`` at 53c0d21. No second build of either has been
       compared with it for release 1.1
   * - P5
     - Records and hand-off views written before the final databases, or a release run
       before the record run, leave the release compared with stale figures.
     - medium
     - The closing order is fixed: final databases, hand-off refresh, record runs of both
       configurations, commit, then a clean ``make signoff`` and the release runs.
     - flow_17a and eco_layout_17a are the final databases. The hand-off views of both are
       committed (sign-off's ``rebuilt`` passes 11 of 11 on flow_17a), and the record runs
       of both have written their figures to runs/signoff.csv (runs/flow_17a.rst,
       runs/eco_layout_17a.rst). Both release runs then ended in ``SIGNOFF PASS`` with
       ``record`` among their passed checks (runs/signoff_17a.rst), and the hand-off
       manifest was written from their reports. The manifest therefore follows the release
       runs, not precedes them, and a clean ``make signoff`` was not run for release 1.1
