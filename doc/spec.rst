Daloa-CES specification
=======================

Daloa-CES is the circuit-emulation engine of the TDM-over-packet gateway. It carries
``PATHS`` E1/T1 paths between the framer hard macro on its west side and the switch core on
its east side. The block is built with ``PATHS`` = 12. The plan had 16 paths, and 12 to 24
are accepted. The process is IHP SG13G2, the core clock is 117.6 MHz (8.5 ns), and the block
is hardened flat as the level ``ces``.

Received pseudowire packets are checked against a per-path record, reordered within a small
window and written to per-path jitter buffers. The framer asks for playout bytes one at a
time, and each byte is answered six cycles later. Every packet start that playout makes is a
recovery event. A shared PI engine turns events into frequency words, and one NCO per path
turns its frequency word into recovered-clock enables for the framer. In the other direction
framer bytes are packed into payload halves, given a header from a per-path template,
stamped and sent to the switch core. Configuration arrives in-band on a reserved label and
is answered in the egress stream.

What is seen at the ports and registers, with every cycle number the testbench checks, is in
the Daloa-CES interface specification. This document gives the structure, the sizes and
margins with their derivations, clocking, resets, test, floorplan and power.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - job
     - placement
   * - ``ces_rx_parse``
     - AXI ingress, Ethernet and optional VLAN, one or two MPLS labels, control word, RTP
       header, path lookup by label, configuration packets
     - east end of the southern channel
   * - ``ces_rx_reorder``
     - header and done checks with the record, in-flight table, slot words and byte masks
     - southern channel
   * - ``ces_jbuf``
     - eight 512x64 jitter-buffer SRAMs, per-bank write FIFOs, playout read priority, DOUT
       capture registers
     - all three strips
   * - ``ces_playout``
     - per-path records, on-demand reads, byte answers, recovery events
     - records in the southern channel, current words in the west zone
   * - ``ces_pi``
     - one event per cycle, state array, saturating integrator
     - west end of the channels
   * - ``ces_nco``
     - ``PATHS`` 32-bit phase accumulators and enables
     - west zone
   * - ``ces_tsu``
     - timestamp counter on ``ref_clk``, Gray crossing, timebase check
     - west zone, south
   * - ``ces_pktz``
     - framer byte assembly, payload SRAM, ready queue, overrun count
     - west zone and northern channel
   * - ``ces_tx_build``
     - template SRAM, stamping, payload read, responses, AXI egress
     - east end of the northern channel
   * - ``ces_cfg``
     - registers, template commands, read-back, responses
     - northern channel

SRAMs, clock gates and synchronizers sit behind the wrappers ``ces_sram_512x64``,
``ces_sram_256x32``, ``ces_clock_gate``, ``ces_sync`` and ``ces_reset_sync``. Shared
constants and the size functions are in the package ``ces_pkg``.

Sizes
-----

The jitter buffers are eight 512x64 SRAMs, 4096 words in all. Path ``p`` owns
``DEPTH_WORDS = floor(4096 / PATHS)`` words from global word ``p * DEPTH_WORDS``, and global
word ``w`` lives in bank ``w mod 8`` at address ``w / 8``. Consecutive words are therefore in
consecutive banks, and a packet start that needs two words reads two different macros.

The payload SRAM (512x64) gives each path two halves of
``HALF_WORDS = floor(512 / (2 * PATHS))`` words. The template SRAM (256x32) gives each path
``STRIDE = floor(256 / PATHS)`` words.

.. list-table:: Sizes by path count
   :header-rows: 1

   * - ``PATHS``
     - buffer per path
     - payload half
     - largest payload ``P``
     - template stride
     - largest template ``T``
   * - 12 (built)
     - 341 words (2,728 bytes)
     - 21 words
     - 168 bytes
     - 21 words (84 bytes)
     - 62 bytes
   * - 16
     - 256 words (2,048 bytes)
     - 16 words
     - 128 bytes
     - 16 words (64 bytes)
     - 62 bytes
   * - 24
     - 170 words (1,360 bytes)
     - 10 words
     - 80 bytes
     - 10 words (40 bytes)
     - 40 bytes

The template length field has six bits and ``T`` is even, so ``T`` is at most 62 bytes even
where the stride is longer.

Built size
~~~~~~~~~~

The planned size is 62,000 cells, the figure in the sign-off limits. The requirements'
estimate of about 31,000 cells was made before the design and is not a limit. At the built
12 paths the flow's synthesis of flow_18a gives 62,345 standard cells (the 10 SRAMs aside),
of which 16,800 are registers and 489 clock gates, with no buffers. Sign-off's size check
counts the same netlist as 62,343 cells with the two tie cells aside, well within its limit
of 1.5 times the planned size (93,000 cells).

We counted each unit on the frozen RTL (a6f3a38), before the function mends, by synthesizing
it with the flow's steps but with the hierarchy kept. Logic is then not optimized across unit
boundaries, so the units add up to about 3% more than the flat netlist of the same RTL. The
count by unit has not been taken again on the present RTL.

.. list-table:: Standard cells by unit (RTL a6f3a38)
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - cells, 12 paths
     - registers, 12 paths
     - cells, 16 paths
   * - ``ces_cfg``
     - 14,115
     - 4,484
     - 17,308
   * - ``ces_playout``
     - 12,860
     - 1,998
     - 17,311
   * - ``ces_jbuf``
     - 8,817
     - 3,245
     - 8,810
   * - ``ces_pktz``
     - 7,998
     - 2,784
     - 10,546
   * - ``ces_pi``
     - 6,697
     - 1,166
     - 8,067
   * - ``ces_nco``
     - 4,967
     - 812
     - 6,656
   * - ``ces_rx_reorder``
     - 3,828
     - 526
     - 4,027
   * - ``ces_rx_parse``
     - 2,393
     - 674
     - 2,710
   * - ``ces_tx_build``
     - 2,346
     - 609
     - 2,506
   * - ``ces_tsu``
     - 780
     - 166
     - 780
   * - core reset synchronizer and top level
     - 10
     - 2
     - 10
   * - sum of units
     - 64,811
     - 16,466
     - 78,731
   * - flat synthesis at a6f3a38
     - 62,660
     - 16,422
     - 75,014

From 12 to 16 paths the flat count at a6f3a38 grows by 12,354 cells, so a path costs about
3,090 cells and 730 registers. Most of it is in the path records and playout, the configuration
registers and counters, and the packetizer's halves. The jitter-buffer write queues and
capture registers (``ces_jbuf``) and the timestamp unit do not grow with the path count, and
about 25,600 cells in all are fixed. By this cost 24 paths would give about 99,700 cells,
over the size check's 93,000, and 21 paths about 90,500. The runs are recorded in
runs/size_12_16.rst.

Slots
~~~~~

A path's buffer is a ring of ``N`` slots of ``S = 4 * ceil((L + 4) / 4)`` bytes, where
``L`` is the configured payload length. The first four bytes of a slot hold the packet's RTP
timestamp and the payload follows. The length of a slot is never stored, because every
accepted packet of a path has the configured length. The valid bitmap of the record limits
``N`` to 32, and configuration requires ``N * S <= 8 * DEPTH_WORDS``.

.. list-table:: Largest slot count at ``PATHS`` = 12 (2,728 bytes per path)
   :header-rows: 1

   * - payload ``L``
     - slot ``S``
     - largest ``N``
     - bytes used
     - depth of E1
     - limited by
   * - 1
     - 8
     - 32
     - 256
     - 0.125 ms
     - bitmap
   * - 8
     - 12
     - 32
     - 384
     - 1.0 ms
     - bitmap
   * - 32
     - 36
     - 32
     - 1,152
     - 4.0 ms
     - bitmap
   * - 64
     - 68
     - 32
     - 2,176
     - 8.0 ms
     - bitmap
   * - 128
     - 132
     - 20
     - 2,640
     - 10.0 ms
     - memory
   * - 256
     - 260
     - 10
     - 2,600
     - 10.0 ms
     - memory

E1 carries 256 bytes per millisecond. Slots are whole, so at 256-byte payloads a path holds
10 slots of 260 bytes (10.0 ms) at 12 paths and 7 (7.0 ms) at 16 paths. The 4-byte timestamp
per slot gains a slot over an 8-byte header only where memory is the limit, for example at
16 paths and 64-byte payloads (30 instead of 28 slots).

.. list-table:: Depth per path by path count (largest ``N``, and depth of E1)
   :header-rows: 1

   * - ``L``
     - ``PATHS`` = 12
     - ``PATHS`` = 16
     - ``PATHS`` = 24
   * - 64
     - 32, 8.0 ms
     - 30, 7.5 ms
     - 20, 5.0 ms
   * - 128
     - 20, 10.0 ms
     - 15, 7.5 ms
     - 10, 5.0 ms
   * - 256
     - 10, 10.0 ms
     - 7, 7.0 ms
     - 5, 5.0 ms

The reset format (``L`` = 128, ``N`` = 15) fits at 12 and 16 paths. At 24 paths 15 slots of
132 bytes need 1,980 bytes of the 1,360 available, so the reset value of ``N`` is
``min(15, floor(8 * DEPTH_WORDS / 132))``, which is 10 at 24 paths.

Headers
~~~~~~~

The template holds only the header bytes that are not stamped: Ethernet (14), an optional
VLAN tag (4), one or two labels (4 each), the first two control-word bytes, the first two
RTP bytes and the SSRC. The egress adds eight stamped bytes (the sequence number twice and
the timestamp), so a data packet has ``T + 8`` header bytes.

.. list-table:: Template lengths
   :header-rows: 1

   * - header
     - template ``T``
     - egress header
     - fits at 24 paths (40 bytes)
   * - no VLAN, one label
     - 26
     - 34
     - yes
   * - VLAN or two labels
     - 30
     - 38
     - yes
   * - VLAN and two labels
     - 34
     - 42
     - yes

Packets shorter than the Ethernet minimum are padded by the switch core, so a template for
a short payload must carry the control-word length (``LEN = P + 16``) in its second
control-word byte. The receive side uses ``LEN`` in the same way and ignores padding.

Framer rate bound
~~~~~~~~~~~~~~~~~

The framer delivers at most one byte per cycle over all paths, and the egress sends one
32-bit word per cycle with at most one idle cycle between packets. A payload of ``P`` bytes
takes at least ``P`` cycles to collect, and its packet takes ``ceil((T + 8 + P) / 4)`` beats
plus one idle cycle. The egress keeps up when the packet time is at most the collection
time. Using ``ceil(x / 4) <= (x + 3) / 4``::

    (T + 8 + P + 3) / 4 + 1 <= P
    P >= (T + 15) / 3

so the bound is ``P >= ceil((T + 15) / 3)``, which is 17 bytes at ``T`` = 34 and 14 bytes at
``T`` = 26.

The two halves add a latency condition, which is hardest with one path taking every framer
byte. Payload ``k + 2`` then starts ``P`` cycles after payload ``k`` is complete and is judged
at the end of its first word, so the half of payload ``k`` must be free ``P + 8`` edges after
that completion. The half is freed by the read of the payload's last word, at the latest
when beat ``r - 3`` is transferred, where ``r`` is the beat that carries the first byte of the
last word (interface specification, Egress). The last word is written at most 5 edges after
completion and the first beat is valid 7 cycles after that write, so beat ``r - 3`` is
transferred ``r + 10`` edges after completion. The previous packet of the path does not
hold up that first beat, because it started ``P`` cycles earlier and takes
``B = ceil((T + 8 + P) / 4)`` beats with ``B + 1 <= P``. The condition ``r + 10 <= P + 8`` follows from the same inequality,
because ``r <= B - 1 <= P - 2``. It is met with no edge to spare at ``T`` = 36 and ``P`` = 17
(``r`` = 15).

Below the bound halves can be refilled before they are sent, and the lost payloads are
counted in ``CNT_OVERRUN``. The bound is sufficient but not exact, because packets can
follow each other without an idle cycle. A test that must see overruns holds the egress, or
uses payloads that take fewer cycles to collect than their packets take beats
(``ceil((T + 8 + P) / 4) > P``).

Receive and playout
-------------------

Header check
~~~~~~~~~~~~

``ces_rx_parse`` finds the path from the bottom label and passes the sequence number to the
path record two cycles after the beat that carries it. It withdraws the request in its own
cycle when the beat of that cycle ends the frame, since such a frame ends inside its RTP
header and is only a parse drop. The record answers with a slot or a drop, and
``ces_rx_reorder`` then writes only the slot's bytes: the four timestamp bytes and payload
bytes ``0`` to ``L - 1``. A packet dropped at the header check writes nothing.

The header check measures ``d = SEQ - exp_seq`` (mod 2^16) after any playout request of the
same cycle has been applied. A negative distance (``d >= 32768``) is late, ``d >= N`` is
outside the window, and ``d = 0`` while the head slot is being played is late. A packet is a
duplicate when its slot is valid or when an earlier packet with its sequence number is still
in flight. Otherwise the packet is written to slot ``(head + d) mod N``.

Write queue
~~~~~~~~~~~

Each 64-bit word a packet writes is offered three cycles after the beat with its last byte,
and goes into its bank's four-entry FIFO. A bank writes the head of its FIFO at every SRAM
edge at which playout does not read it, and a word can be written at the edge after it was
offered at the earliest. Playout is never stalled. Byte masks keep the words of neighbouring
slots apart, so two packets can share a word.

Two writes to one word always go through one FIFO in arrival order, because a word has one
bank. This ordering is what keeps a later packet's data over an earlier packet's, including
packets from before a re-acquisition whose writes are still queued.

Done check
~~~~~~~~~~

A packet is done at ``k_last + 10``, where ``k_last`` is the edge that accepts its last
beat, or at the edge after its last write if that is later. Only then is its slot marked
valid, and playout reads only valid slots. The done check repeats the header check against
the record as it is then, so a packet that playout overtook while it was being written is
dropped as late. A request and a done for one path in one cycle are ordered request first.
This rule matters when the request starts the slot as a gap. If the done were applied on
the old record, the slot would be marked valid while playout leaves it, and its data would
be played one ring later under another sequence number (see Protocol models).

The done check also drops a packet whose path has adopted a new sequence number since its
header check. Each in-flight packet carries its own stale flag, set when its path adopts, so
the check holds however many re-acquisitions occur while a packet waits in a FIFO.

FIFO depth
~~~~~~~~~~

Playout reads have priority, so a bank can be blocked for several cycles when aligned paths
cross into words of the same bank in consecutive cycles. We bound both the blocking and the
arrivals.

* A request reads at most two words, in different banks. A path reads a new word only when
  it crosses into it or starts a packet. Within a run of cycles that all read one bank, a
  path can appear at most twice in a row. The second read happens when a slot starts at
  lane 4 of the word that held the end of the previous slot (``S`` = 12, 20, 28 and so on),
  or when the ring wraps to a word of the same bank. A run of consecutive reads of one bank
  is therefore at most ``PATHS`` cycles long when the framer serves paths in turn, and at
  most ``2 * PATHS`` cycles in the worst request order.
* Two words for one bank are at least 8 cycles apart. Within a packet they are 64 bytes
  apart (16 beats). The next packet's first word carries its RTP timestamp, which ends at
  byte 29 or later, so it is offered at least 8 cycles after the previous packet's last beat.
* A run of ``R`` blocked cycles therefore adds at most ``ceil(R / 8)`` words to a FIFO.

Outside a run a FIFO holds at most one word, because it drains one word per free edge and
words come at least 8 cycles apart. Four entries therefore hold a run of 24 blocked cycles
without help, which covers every path count with paths served in turn. ``s_axis_tready`` is
cleared when a FIFO holds three words, which leaves room for the one word that beats already
accepted can still bring, so a FIFO never overflows in any request order. The ready signal
falls only when a run of 16 cycles or more meets words arriving every 8 cycles into the
blocked bank, which needs back-to-back minimum packets aligned with the run. Real E1 traffic
requests a byte per path about every 460 cycles, so such runs do not occur in service.

In-flight table
~~~~~~~~~~~~~~~

A packet is in flight from its header check to its done, and dones can complete out of
arrival order, because a later packet's words may sit in free banks. The last word of a
packet is offered four edges after its header check and waits at most for three words ahead
of it and a run of ``2 * PATHS`` blocked edges. Its done is therefore at most
``9 + 2 * PATHS`` edges after the header check (33 at 12 paths, 41 at 16, 57 at 24). Header
checks are at least nine cycles apart, so at most 4, 5 and 7 packets are in flight. The
table (``WAITING`` in ``ces_rx_reorder``) holds ``3 + floor((2 * PATHS + 8) / 9)`` entries,
which is 6 at 12 paths, 7 at 16 and 9 at 24. Each entry holds the packet's path, its
distance from ``exp_seq``, the behind and stale flags, the done timer, the length result and
the count of unwritten words per bank. One done check is made per edge (see the interface
specification, Done check).

Record and playout
~~~~~~~~~~~~~~~~~~

One record per path holds the state (``DISABLED``, ``ACQUIRE``, ``FILL``, ``PLAY``), the
expected sequence number ``exp_seq`` of the head slot, the head index, the byte offset in
the head slot, the gap flag, the 32-bit valid bitmap, the consecutive-gap and
consecutive-packet counts, the LOPS flag, the new-offset flag and the current word.

A path that is enabled enters ``ACQUIRE``. Its next packet that passes parsing sets
``exp_seq`` to its sequence number and takes slot 0, and the path enters ``FILL``. The path
starts to play when a packet with ``d >= F - 1`` is done, so playout begins with about ``F``
packets buffered. The first event after that carries the new-offset flag, and the PI engine
takes a new timestamp offset from it instead of updating the integrator. This acquisition
replaces a fixed starting sequence, because after a delay step or an outage the far end's
sequence numbers can be anywhere.

In ``PLAY`` every request plays one byte of the head slot. A valid slot is played from its
data. A slot that is not valid when its first byte is requested is played as ``L`` all-ones
bytes, makes no event and counts as a gap. At the slot's last byte the record moves on, so
``exp_seq`` moves past a gap and a packet for it that arrives later is late. After
``set`` consecutive gaps the path declares LOPS and re-acquires. LOPS is cleared after
``clear`` consecutive packets have started.

On-demand reads
~~~~~~~~~~~~~~~

Playout reads the SRAM only for a packet start or for a byte whose word differs from the
path's current word. At a packet start it reads the word with slot byte 0 and, if different,
the word with slot byte 4. Each path keeps its current word (tag and 64 data bits) beside
its record, because a bank's capture register is overwritten by the next read of that bank
for any path. A word is therefore read once per eight bytes in steady play, and a packet
start always reads again, so data of a new slot never comes from a stale copy.

Answer latency
~~~~~~~~~~~~~~

A request on the port in cycle ``n`` is answered in cycle ``n + 6``. This covers the SRAM
round trip, so playout needs no prefetch and one-byte packets can be played on one path in
every cycle.

.. list-table:: Playout answer pipeline
   :header-rows: 1

   * - edge
     - stage
   * - ``r = n + 1``
     - port register (``fr_tx_req``, ``fr_tx_path``) in the west zone
   * - ``r + 1``
     - record read, update and write back, word addresses and bank selects registered
   * - ``r + 2``
     - SRAM edge (0.9 ns ahead of the core edge), read of one or two banks
   * - ``r + 3``
     - DOUT capture register beside the macro
   * - ``r + 4``
     - lane select into the path's current word and the answer byte register, event into P0
   * - ``r + 5``
     - ``fr_tx_data`` and ``fr_tx_valid`` port registers

The stage at ``r + 4`` also carries the word from the capture register to the west zone,
up to about 2.4 mm of wire from the eastern macros. The addresses registered at ``r + 1``
travel the same distance the other way within the 6.45 ns left by the SRAM clock offset.

Clock recovery
--------------

An event pairs the slot's RTP timestamp ``R`` with the local timestamp ``L`` of the request
cycle. The PI engine takes one event per cycle and keeps per path an offset, an offset-valid
bit and a 32-bit integrator in a ``PATHS``-entry state array. Gains are power-of-two shifts,
so no multiplier is needed.

.. list-table:: Event to frequency word
   :header-rows: 1

   * - edge
     - stage
     - work
   * - ``r + 4``
     - P0 loaded
     - path (one-hot), ``R``, ``L``, new-offset flag
   * - ``r + 5``
     - P0 to P1
     - ``d = L - R``
   * - ``r + 6``
     - P1 to P2
     - ``e = d - offset``, restart decision, ``e >>> KI`` and ``e >>> KP``
   * - ``r + 7``
     - P2
     - integrator read, add, saturate and write back in one cycle
   * - ``r + 8``
     - P3 to NCO
     - ``FNOM + I + (e >>> KP)`` clamped to 32 bits, frequency word loaded

From the accepted event at ``r + 4`` to the registered frequency word at ``r + 8`` is four
cycles, within the five allowed. The integrator loop is the hardest path of the design. Its
path select is one-hot from the stage before, and the scaled error is registered. The
entry for P2 is read in P1 and the saturated sum is written back from P3, so the loop is a
register, a 2:1 select, a 32-bit prefix adder and the saturation into the P3 register, and
the state array and its write fan-out stay off it. An event on the same path in the next
cycle takes the new value from P3, and an ``FNOM`` write at the same edge clears both.

Restarts
~~~~~~~~

A path takes a new offset, and leaves its integrator and frequency unchanged, when:

* it has no valid offset (after reset, or after the timebase was invalid),
* the event carries the new-offset flag (first event after acquisition), or
* ``EMAX`` is not zero and the phase error exceeds it in magnitude.

The last case handles a far end that restarts its timestamps. Its phase error is large
and would otherwise drive the integrator to its limit. With the reset ``EMAX`` of 65,536
ticks (3.4 ms at 19.44 MHz) normal wander never reaches it.

Timebase
~~~~~~~~

The counter runs on ``ref_clk`` and is Gray-coded into the core domain through a two-stage
``ces_sync``. The core treats any step other than 0 or 1 between two samples, and the
synchronized reference reset, as a timebase restart. The timebase is valid again after four
consecutive good steps. While it is invalid, events are dropped and every offset is
invalidated, so each path restarts its offset at its next event and no frequency word steps.

Transmit
--------

Framer bytes of a path fill its current payload of ``P`` bytes in one of two halves. The
first byte of a payload takes the local timestamp of its cycle, which the path holds in a
start register of its own. A timestamp taken at the first framer byte does not depend on how
long the packet waits for the egress. Every payload is judged at the byte that ends its first
word, against its half as it is at the next edge: if both halves then hold unsent payloads,
it is dropped whole and counted. A half is freed by the egress's read of its last payload
word, so a payload that starts while both halves wait is kept when the egress frees the
older half before the payload's first word ends. Until the judgement the payload's bytes and
timestamp stay with the path, not the half, and a kept payload's first word takes the
timestamp from the start register to the half. Completed payloads leave in the order they
completed. Each packet is the path's template with the sequence number and timestamp
stamped in, followed by the payload, and ``m_axis_tvalid`` stays high from its first to its
last beat.

Clocks and crossings
--------------------

``core_clk`` (8.5 ns) clocks everything except the timestamp counter and its Gray register,
which run on ``ref_clk`` (51.44 ns, asynchronous). In ``shift`` both clocks run at 40 ns.
The only datapath crossing is the Gray timestamp. Resets cross through ``ces_reset_sync``
instances.

The constraints are split by mode. ``constraints/ces_func.sdc`` and
``constraints/ces_shift.sdc`` are the sign-off modes, and both take their drivers, loads,
derates and asynchronous bounds from ``constraints/ces_common.sdc``. The flow reads
``constraints/ces.sdc``, which is the functional mode with the test controls left free. Every
exception has a bound rather than a blanket false path.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 28 30 42

   * - paths
     - constraint
     - reason
   * - ``ref_clk`` to the first stage of the Gray synchronizer
     - maximum delay 8.5 ns without clock latency, no hold check
     - One core period keeps the skew between Gray bits under one sample, so at most one
       bit is in flight when the core samples. Hold has no meaning between asynchronous
       clocks.
   * - ``core_rst_n`` and ``ref_rst_n`` to their synchronizers
     - maximum delay 8.5 ns without clock latency, no hold check
     - Assertion is asynchronous and release goes through two flops, so only the route to
       the first stages needs a bound.
   * - ``scan_en`` and ``test_mode``, flow only
     - maximum delay 8.5 ns without clock latency, no hold check
     - Both are static while the clocks run. Leaving them free in the flow repairs the
       shift paths and the reset bypass in the same run. The sign-off modes fix them by
       case analysis (0 in ``func``, 1 in ``shift``).
   * - ``scan_in`` and ``scan_out`` in ``func``
     - 3.4 ns input and output delay against the chain's clock
     - Scan data is live only in shift. The switch budget keeps these paths under hold
       repair in the flow. Chain 7 is timed against ``ref_clk``.

Sign-off reports 33,006 endpoints under exceptions out of 102,042 timed endpoints, summed over
both modes (flow_13b). The sum counts an endpoint once for each exception that reaches it,
and each bound is paired with a hold false path on the same paths, so every endpoint is
counted twice. Sign-off's own audit gives the count per exception and mode, and we checked
it and counted the case analysis with ``scripts/exception_cover.tcl`` on the sign-off views
of flow_13b at the slow corner. Without the double count, 40 of 51,019 endpoints are under an
exception in ``func`` and 16,463 of 51,023 in ``shift``. On flow_18a and flow_18b sign-off
reads 33,756 excepted of 105,479 timed endpoints, with eight exceptions. Its count per
exception was not taken again.

.. list-table:: Endpoints under each exception, flow_13b
   :header-rows: 1
   :widths: 30 10 10 50

   * - exception
     - ``func``
     - ``shift``
     - endpoints
   * - ``set_max_delay 8.5`` from ``ref_clk`` to the Gray synchronizer
     - 32
     - 32
     - data pins of the 32 first-stage registers
   * - ``set_false_path -hold``, the same paths
     - 32
     - 32
     - the same
   * - ``set_max_delay 8.5`` from ``core_rst_n`` and ``ref_rst_n``
     - 8
     - 16,431
     - In ``func`` the reset pins of the six reset-synchronizer registers and the two
       bypass-mux inputs that ``test_mode`` = 0 blocks. In ``shift`` the reset pins of all
       16,422 registers, three data pins that ``ref_rst_n`` reaches through the timebase
       step check (``cfg.tsu_valid``, ``tsu.good_count[1:0]``) and six antenna diodes.
   * - ``set_false_path -hold``, the same paths
     - 8
     - 16,431
     - the same
   * - ``set_case_analysis`` on ``scan_en``
     - 0
     - 0
     - None. Lifting the constant adds no timed endpoint and lowers no slack, because
       ``scan_en`` has no input delay in either mode.
   * - ``set_case_analysis`` on ``test_mode``
     - 6 and 63
     - 0
     - In ``func`` six antenna diodes behind the bypass muxes are timed only without the
       constant, and the reset pins of the 63 counter and Gray registers of the timestamp
       unit get a path from ``ref_rst_n`` through the bypass (+4.75 ns slack). In ``shift``
       nothing changes.

No exception reaches a register-to-register path of the functional mode. In ``func`` the
excepted endpoints are the synchronizer inputs of the Gray crossing and the two resets. In
``shift`` the resets reach every register through the bypass, and those paths are bounded at
8.5 ns instead of being checked for recovery and removal against the 40 ns clock.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins are taken from the tree about 0.9 ns earlier than the register leaves at
the slow corner. The figures below are estimates from the slow-corner Liberty of the 512x64
macro. The offsets measured on flow_18b are given under Clock tree.

* DIN hold. Data launched at a core edge must stay until the earlier SRAM edge plus its
  hold of 1.05 ns (0.85 ns on the address). With 0.45 ns clock-to-output and wire on the
  launch side and 0.05 ns hold uncertainty, the offset must be at least
  1.05 + 0.05 - 0.45 = 0.65 ns, and about 0.73 ns with the derates. At 0.9 ns the slack is
  about 0.17 ns.
* Read capture. DOUT is valid 6.7 ns after the SRAM edge, which is 5.8 ns after the core
  edge at a 0.9 ns offset. The capture register beside the macro then has
  8.5 - 5.8 - 0.25 uncertainty - 0.1 setup - 0.1 wire = 2.25 ns of slack.
* SRAM inputs. The offset comes off the input path, which keeps
  8.5 - 0.9 - 0.45 - 0.45 setup - 0.25 = 6.45 ns for logic and wire to the macro.
* DOUT hold at the capture register. The earliest DOUT change is 2.3 ns after the SRAM edge
  at the fast corner, well beyond the offset.

An offset built from buffers shrinks to about half at the fast corner, where the DIN hold is
0.41 ns. The offset is therefore checked at both corners, and delay cells on DIN make up any
shortfall. The clock check of the project holds each SRAM's offset to the register mean
within 0.65 to 1.15 ns at the slow corner (0.9 ns with 0.25 ns either way) and to at least
0.26 ns at the fast corner (0.41 ns DIN hold plus 0.05 ns uncertainty less 0.20 ns fast
clock-to-output). The address hold is lower at both corners, so DIN sets the bound.

Port budgets
~~~~~~~~~~~~

Every external delay counts from the mean clock arrival at the block's registers, not from
the clock port, so the clock insertion delay does not come off a budget. A framer output
has 8.5 - 5.5 - 0.25 = 2.75 ns from that arrival to the port. With 0.45 ns clock-to-output,
0.3 ns for the port buffer into 20 fF and the 100 um of wire, and about 0.15 ns of derate,
about 1.85 ns remains for the skew of the output register against the mean and for any
extra wire. The framer output registers (``fr_tx_valid``, ``fr_tx_data``, ``fr_rclk_en``)
and input registers must therefore sit near the mean of the tree, within the sign-off limit
for port registers. An early branch for them, as first planned, would break that limit and
is not built. The AXI ports have 4.85 ns and need no special care. The figures are estimates
from the slow-corner Liberty. On flow_18b sign-off's release run measures every port
register within 0.245 ns of the mean at slow (0 of 141 over its 0.5 ns), and the worst framer
output reads +1.894 ns of setup slack at slow (``fr_rclk_en[11]``, against +1.893 ns at
``fr_tx_data[0]`` on flow_18a).

In ``shift`` every data port, the scan ports included, has 10 ns of the 40 ns period on the
tester side for input and for output, against the clock of the chain or register behind it.

Resets
------

Each domain has its own reset port and synchronizer. Assertion is asynchronous and clears
every flop of the domain at once, and release is synchronous through two flops.
``test_mode`` bypasses both synchronizers so that the port drives the flops in scan.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every register to its reset value, disables every path and drops every
packet in flight. The ports behave as follows while the core domain is in reset:

* ``s_axis_tready`` is low, so no beat is taken.
* ``m_axis_tvalid`` is low. A packet cut by the reset ends without ``tlast``, so the switch
  core's egress port must be reset with the engine.
* ``fr_tx_valid`` is low. Requests made during the reset are not answered, and requests in
  the answer pipeline are lost.
* Framer bytes are ignored, and ``fr_rclk_en`` is low because every frequency word is 0.

The reference domain goes on counting. The core resynchronizes the timestamp after release
and declares the timebase valid after four good steps. The jitter buffer and payload SRAMs
keep stale data, which is harmless because the valid bits and halves are cleared. The
template SRAM is not cleared, and a reset that lands during a template access can corrupt
that word, so templates must be written again after a core reset.

After ``core_rst_n`` rises, the first edge that samples it high starts the release, and the
next edge releases the domain. ``s_axis_tready`` is a flop cleared by the internal reset, so
it rises one edge after the release. The framer ports are served from the first cycle after
the release. The interface specification gives the cycles.

Reference reset alone
~~~~~~~~~~~~~~~~~~~~~

A reference reset clears the counter and its Gray register. The core sees it through a
``ces_reset_sync`` on ``core_clk`` whose asynchronous input is ``ref_rst_n``, and through
the step check. The timebase goes invalid at the next core edge, every offset is
invalidated, and events are dropped until four good steps have been seen after the release.
Playout, packets and frequency words carry on, and each path restarts its offset at its next
event. Transmit timestamps restart from zero, which the far end handles as a timestamp
restart. No port stops accepting transfers, because no port is behind the reference logic.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles.

* Every core flop is cleared at assertion, so no pipeline or handshake needs clock edges
  to be cleared.
* The SRAM enables fall at an arbitrary point in the first cycle. At least one full SRAM
  edge with the enables low ends any access that was started before the reset.
* Every clock-gate latch must take the open test enable that the reset forces during a low
  phase, and the switch core and framer must see the cleared ready and valid signals at one
  edge. Both need one cycle.
* A reset source in another domain can lose up to one cycle at each end, so we add two
  cycles to these two.

``ref_rst_n`` must be low for at least 2 ``ref_clk`` cycles (102.9 ns).

* Every reference flop is cleared at assertion, and the core's reference-reset flag is
  cleared for the whole pulse plus two core edges.
* A Gray sample that the clear corrupts passes ``S1``, ``S2`` and ``T`` within three core
  edges, so the flag must cover about four core edges. Two reference cycles are twelve core
  cycles, so the corrupt sample always falls inside the invalid window, even with no
  reference clock edge during the pulse.

Scan and clock gating
---------------------

The design is full scan with eight chains. Chains 0 to 6 hold the ``core_clk`` flops, and
chain 7 holds the ``ref_clk`` flops, so no chain mixes clocks. In ``shift`` both clock ports
run at 25 MHz (40 ns), ``scan_en`` and ``test_mode`` are 1, and the reset synchronizers are
bypassed. No chain ends on a synchronizer's first stage, because the route to ``scan_out``
would load that stage's output and shorten its resolution time. Scan flops are swapped in at
the floorplan stage and stitched after global placement, in placement order within each
chain.

Clock gates (``ces_clock_gate`` on ``sg13g2_slgcp_1``) are placed on real enables only: the
per-path byte assembly of the packetizer, the configuration registers, the entries of the
PI state array and each jitter-buffer bank's read capture, which loads only on the edge
after an access to its macro. Synthesis infers further gates from register enables, among
them the playout slot bits (``valid_q``), the configuration address decode and the reorder
entries' remaining counts, whose enables were added for power (runs/register_activity.rst). The test enable of every gate is driven by ``scan_en`` OR the inverted
internal core reset. A gate is therefore open while ``scan_en`` is 1 and also during a core
reset, so gated registers see the clock in reset and take their reset values in simulation
from any start state.

Clock tree
----------

``core_clk`` enters on the south edge at x = 227.5 um and is buffered to the core centre. From
there an H-tree halves the longer side of the core at each of five levels, so the 32 tiles of
about 412 x 412 um are all reached through the same five buffers and the same 2,060 um of
trunk wire. The first three levels drive 820 to 1,650 um of wire each and are
``sg13g2_buf_16``. The last two and the tile taps drive about 400 um and are ``sg13g2_buf_8``.
The farthest register is about 4.9 mm from the pin by Manhattan distance, which puts a floor
of about 2.5 ns under the insertion delay at the slow corner. We aim at about 3 ns.

The free tree toggles in every cycle, so its buffer sizes set most of the clock power. The
typical Liberty gives ``sg13g2_buf_16`` 0.077 pJ of internal energy per edge, ``sg13g2_buf_8``
0.039 and ``sg13g2_buf_4`` 0.019, which is 18, 9 and 4.5 uW at 117.6 MHz before the load. A
leaf drives at most eight registers within 60 um (about 40 fF with its wire), and a
``sg13g2_buf_4`` drives that with a clock-pin slew far below the limit. The clock-pin slew
targets are therefore set from the limit, not from the sharpest edge the kit allows:

* sign-off's limit is 150 ps at the typical corner, and the slow corner reads about 1.5 times
  the typical slew;
* the tree is built so that 99% of the clock pins read under 80 ps at typical (120 ps at slow)
  on the placement estimate;
* after routing, the ECO stage regroups every leaf over 0.18 ns at slow (about 120 ps at
  typical) behind a buffer at its loads' centre.

The tree builder is given ``sg13g2_buf_4`` as its only tree buffer and ``sg13g2_buf_8`` as
its root buffer. With a longer list it took the largest buffer at every level
(runs/clock_power_15a.rst). It still places ``sg13g2_buf_8`` at many inner and leaf positions
below the root, so the tile trees and the gated subtrees are mostly ``sg13g2_buf_8``. On
flow_18a and flow_18b 4,738 of the builder's 5,248 buffers are ``sg13g2_buf_8`` and 510 are
``sg13g2_buf_4``, the same counts as in the tree stage's database written before the branch
balance and repair. Its dummy
loads, which even the load of its leaves, are not used, because the branch balance below
evens the branches after the tree is built.

The builder leaves a few nets with more than 8 sinks. The tree stage splits their sinks by
position into groups of 8, each behind its own ``sg13g2_buf_8`` (``cts_split_buffer``), and
after routing the ECO stage regroups a leaf over its slew trigger behind further
``sg13g2_buf_8`` cells. These split and leaf buffers are few, and nearly all the
``sg13g2_buf_8`` behind the gates are the builder's own.

Each tile has two taps at its centre, driven from the last trunk level:

* The register tap carries the tile's free registers through a tree that the tree builder
  makes (clusters of at most 8 sinks within 60 um, the kit's fanout limit).
* The gate tap carries the tile's clock gates, again through a built tree, and each gate then
  drives its own registers through a small subtree.

Clock gates follow the RTL's enables, not the floorplan, and a jitter-buffer entry gate
clocked 82 registers spread over 2.5 mm (flow_13b). Its subtree needed 41 buffers and set the
insertion delay that the tree builder then added to every other branch as chains of 10 to 16
buffers. A gate is therefore cloned for each tile that holds its registers and placed at the
centre of them, so no gated subtree leaves its tile. On flow_18a and flow_18b the 489 gates of
the netlist become 1,040 gated nets (551 clones).

Of those 489 gates, 326 are placed by the RTL and 163 are inferred by synthesis from enable
groups of at least four registers (``clock_gate_min_flops``). A smaller group keeps its hold
multiplexer. On flow_14a's netlist (452 gates, 146 of them inferred) a minimum of eight, the
leaf size, would have dropped the 50 inferred gates of 4 to 7 registers and ungated their 271
registers. Built to global route (gating_8), that gave 100 fewer gated nets, 411 fewer clock
buffers, 60 fewer delay cells and 1.1% less standard-cell area, with the same insertion delay
and skew, and no better setup. From flow_14a's sign-off power per cell and the register's
clock energy we estimate 0.2 to 0.5 mW more with eight, because the ungated registers and
the larger free trees draw a little more than the small gates save. Sign-off's power check
has not been run with eight. We keep four, and the run record "Clock-gate group size" gives
the figures.

Gated registers sit behind a gate and a shallow subtree, free ones behind a deeper tile tree.
The two kinds are balanced against the 90th percentile of all register arrivals, taken once
after the tree is built. An early branch (a gate, or a tile's register tap) gets a delay
element ahead of its input, chosen from a rising series of a buffer, one delay cell or two
delay cells, and is measured again. No branch gets more than two cells.

The SRAM clock pins are tapped from the clock path of the nearest register, at the trunk or
tile net whose slow-corner arrival lies closest to the register mean less the 0.9 ns offset,
and trimmed at the tree stage into 0.78 to 1.02 ns on placement estimates. The register mean
is set by the whole tile structure, so repair and routing move it little, but a tap's own
wires can. On flow_18a the west half of the routed trunk was slower than the east half, and
banks 0 and 3 fell to 0.720 and 0.734 ns at slow and 0.248 and 0.251 ns at fast.

The retap stage, between the antenna and final stages, therefore measures every SRAM offset
again on the routed database with an extraction of its own. A tap under 0.78 ns at slow or
under 0.30 ns at fast (the check's bound plus 0.04 ns for the change of wires) moves ahead of
the buffer that drove it and is placed beside that buffer, so it takes its input one level
nearer the root. A move that would take the slow offset over 1.02 ns is refused, and the stage
then fails. On flow_18b the stage moved the taps of banks 0 and 3 ahead of
``clock_tile_1_gates`` and ``clock_tile_3_gates`` and kept the other eight.

At the tree stage on release 1.0's placement, this tree draws 20.9 mW of vectorless power
ahead of the gates at the typical corner against 37.0 mW with ``sg13g2_buf_16`` throughout,
with the register insertion at slow 2.907 to 3.388 ns (mean 3.171 ns) against 2.866 to
3.269 ns, and 99% of clock pins under 77 ps at typical (runs/clock_power_15a.rst).

The table below counts the ``core_clk`` network of flow_18b's final database by kind, from
the clock census (``scripts/clock_census.tcl``) and the cells' instance names. Every count is
the same as on flow_18a's final database, since the retap stage only rewires and moves two
SRAM taps. The census
also reads, at placement parasitics, 17.69 mW of vectorless power at typical in the free
tree (12.69 mW of it in the 895 buffers below the tile taps), and 99% of the clock pins under
66.9 ps at typical and 100.3 ps at slow.

.. list-table:: ``core_clk`` network of flow_18b, final database (clock census)
   :header-rows: 1
   :widths: 46 18 36

   * - cells
     - count
     - types
   * - trunk, five levels
     - 31
     - 7 ``sg13g2_buf_16``, 24 ``sg13g2_buf_8``
   * - repeaters on one trunk net
     - 2
     - ``sg13g2_buf_16``
   * - tile taps
     - 64
     - ``sg13g2_buf_8``
   * - tile trees, the builder's
     - 887
     - 607 ``sg13g2_buf_8``, 280 ``sg13g2_buf_4``
   * - split buffers ahead of the gates
     - 6
     - ``sg13g2_buf_8``
   * - SRAM clock taps
     - 10
     - ``sg13g2_buf_8``
   * - branch balance buffers
     - 452
     - ``sg13g2_buf_1``
   * - branch balance delay cells
     - 491
     - 290 ``sg13g2_dlygate4sd1_1``, 144 ``sg13g2_dlygate4sd2_1``, 57 ``sg13g2_dlygate4sd3_1``
   * - clock gates
     - 1,040
     - ``sg13g2_slgcp_1``
   * - gated subtrees, the builder's
     - 4,361
     - 4,131 ``sg13g2_buf_8``, 230 ``sg13g2_buf_4``
   * - split buffers behind the gates
     - 16
     - ``sg13g2_buf_8``
   * - registers
     - 16,735
     - 14,211 behind a gate, 2,524 free

The census counts the balance buffers with the clock buffers, which gives 5,829 buffers in
all (1,452 free and 4,377 behind a gate) besides the 491 delay cells. The flow's ECO stage,
which flow_18b keeps from flow_18a, added no leaf buffer on ``core_clk``, and its 23 leaf
buffers are on ``ref_clk``.

.. list-table:: Clock tree of flow_18b, final database, sign-off's RC corners (make check-clocks)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register insertion, mean
     - 3.031 ns
     - 1.286 ns
   * - register insertion, earliest to latest
     - 2.711 to 3.345 ns
     - 1.141 to 1.479 ns
   * - register skew
     - 0.634 ns
     - 0.337 ns
   * - SRAM offset from the register mean
     - 0.833 to 1.035 ns
     - 0.288 to 0.436 ns
   * - ``ref_clk`` insertion, mean (skew)
     - 1.832 ns (0.548 ns)
     - 0.727 ns (0.254 ns)

Every SRAM offset is inside the check's window at both corners, so ``make check-clocks``
passes on flow_18b. The least offsets are bank 3's 0.833 ns at slow and 0.288 ns at fast,
0.028 ns above the fast bound, with bank 0 at 0.296 ns. On flow_18a, before the retap stage,
banks 0 and 3 led by 0.248 and 0.251 ns at fast and the check failed, with the register
insertion at 3.032 ns mean and 2.711 to 3.360 ns at slow. Sign-off's release run on flow_18b
meets hold at the fast corner with +0.055 ns worst, and its clocks check gives the same
register means, a worst clock-pin slew of 106.4 ps at typical against its 150 ps, and port
registers within 0.245 ns of the mean at slow. Release 1.0's tree (flow_14a) read a mean of
2.880 ns and a spread of 2.664 to 3.158 ns at slow, and flow_13b's tree, before gate cloning and the branch balance, 4.37 ns with 3.98 to
5.16 ns, read with the flow's nominal extraction.

Floorplan
---------

The ten SRAMs take 1.40 mm2 (nine 784.48 x 191.34 um and one 416.64 x 118.78 um). The
floorplan stage sets the core from the measured cell area after the scan swap plus the macro
area, at 53% starting utilization and a 2:1 aspect, rounded to whole sites and rows. The
die adds a margin of 9.6 um (20 Metal2 pitches) on the west and east sides and 11.34 um
(three rows) on the north and south sides. The outline is fixed at RTL freeze.

The plan's core of about 2,880 x 1,440 um was an estimate from the requirements' figure of
about 31,000 cells. The block synthesizes to about twice that (see Built size), so the core
is larger. The outline was fixed at RTL freeze from the frozen RTL's measured area:

.. list-table:: Final outline
   :header-rows: 1

   * - item
     - value
   * - cell area after the scan swap, frozen RTL (a6f3a38)
     - 1,469,902 um2 (62,660 standard cells, 16,422 registers)
   * - macro area
     - 1,400,410 um2
   * - core
     - 3,292.80 x 1,648.08 um (5,426,798 um2), aspect 2.0
   * - die
     - 3,312.00 x 1,670.76 um
   * - starting utilization
     - 52.9%

The core is three macros in a row plus the west zone and the east column wide, with 219.7 um
between the macros of a strip and 537.0 um channels. ``flow/settings/floorplan.tcl`` sets this
outline (``core_outline``), so a later change of the cell area no longer moves it.

* The nine 512x64 macros lie in three horizontal strips of three, from about x = 400 um to
  about 100 um short of the east edge. The north strip sits against the north edge (R0, pins
  facing south), the middle strip between the channels (R0, pins facing south), and the south
  strip against the south edge (MX, pins facing north).
* Two logic channels lie between the strips, each ``(H - 3 * 191.34) / 2`` um high for a
  core of height ``H``. The southern channel serves six jitter buffers, and the northern
  channel serves two jitter buffers and the payload buffer. Every macro's pins face a
  channel.
* The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no signal crosses a
  strip. An east column of about 100 um, free of macros, carries the north-south routes
  (ingress writes to the northern buffers, configuration writes to the template SRAM,
  responses to egress). The west zone does the same on the west side.
* The west zone, about 400 um wide and full height, holds every framer-facing register, the
  NCO bank, the playout byte path and the packetizer byte assembly. Framer ports are
  registered within about 100 um of their pins.
* The PI engine and its state array sit at the west end of the channels, beside the west
  zone. Placement puts the path records and their LOPS flags further east, in the southern
  channel and the gaps of the southern strip (see ECO revision layout). The template SRAM sits at the east end of the northern
  channel beside the egress builder, and the ingress parser at the east end of the southern
  channel.
* Framer pins are on the west edge. Egress pins sit in the northern channel mouth and
  ingress pins in the southern channel mouth on the east edge. Clocks, resets and scan sit
  on the south edge below the west zone. The integration notes give the order.
* Every macro has a 12 um halo, and 24 um on its pin edge for the Metal2 escapes. Soft
  blockages 60 um deep keep the first placement out of the west channel mouths, where the
  channel routes turn into the west zone. The east mouths hold the switch port registers.
  About 10% whitespace is kept around the PI engine for the ECO.

Pin counts fit easily. The east edge carries 78 signal pins, two groups of 39 at a 6 um
pitch. The west edge carries 41 at a 12 um pitch (45 at 16 paths, 53 at 24), and the south
edge 22.

Power grid
----------

Signals use Metal1 to Metal5. The standard-cell rails on Metal1 connect straight up to
vertical TopMetal1 straps, 4.0 um wide with a ``VDD`` and ``VSS`` pair every 75.6 um, which
are the block's supply pins. Metal5 is used only over the SRAMs. There horizontal straps,
2.2 um wide with a pair every 20.16 um, cross every Metal4 supply pin of the macros
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1. ``VDD!`` and ``VDDARRAY!``
both join ``VDD``. A Metal5 strap in the core area would run parallel to the rails and cut
their via stacks, which is why Metal5 is kept out of the core grid. TopMetal2 stays with the
chip.

Static IR drop must stay within 3% of the supply on each rail, counted from the TopMetal1
pins. This limit is the block's own share. The integration notes describe the share that
the chip must hold above the pins.

Late change
-----------

The late change holds a path's integrator while the path is in LOPS, so that the events
taken around a loss and during re-acquisition do not wind the integrator up (anti-windup).
It waits on the customer's holdover approval, so the block is delivered in two revisions:
the base design, whose RTL is frozen, and the ECO revision, which is the base RTL with one
patch. Both build from the same checkout.

Enable bit
~~~~~~~~~~

The hold is switched by one bit for all paths, ``lops_hold`` in bit 16 of the global
register ``GAINS``. Its reset value is 0. The base design reads the bit as 0 and ignores
writes to it. In the ECO revision the bit is written and read back with ``KP`` and ``KI``.
With the bit at 0 the ECO revision gives the base design's frequency words, integrators
and port outputs cycle for cycle, so a reset leaves the base behaviour.

What is held
~~~~~~~~~~~~

An event of path ``p`` is held when ``lops_hold`` is 1 and the path's LOPS flag is 1, both
as held in the event's P2 cycle. A held event adds 0 instead of ``e >>> KI`` to the
integrator, so ``I[p]`` is written back unchanged, including a saturated value. The rest of
the event is not changed:

* P0 and P1 work as before, so the offset, its restarts and ``EMAX`` are not affected.
* P3 loads the frequency word ``FNOM + I + (e >>> KP)`` at ``r + 8`` as before, from the held
  integrator. The proportional term therefore still steers the NCO during LOPS.
* Events of other paths and ``FNOM`` writes, which clear the integrator, are not affected.

Entry and exit
~~~~~~~~~~~~~~

The LOPS flag is the record's flag that ``STATUS`` reports. The event of a packet start
accepted at ``r`` is in P2 in cycle ``r + 6``, and the record update of a request accepted
at ``r`` commits at ``r + 1``. The hold therefore covers the events in flight when LOPS is
declared, and ends a few events before the last packet that clears it.

.. list-table:: Hold against LOPS, for the packet start accepted at ``r``
   :header-rows: 1
   :widths: 40 60

   * - change of the flag
     - events held
   * - set by the gap start accepted at ``g`` (flag 1 from ``g + 1``)
     - from ``r = g - 5``. The events of ``g - 5`` to ``g - 1`` are still in the pipeline
       at ``g + 1`` and are held. ``r = g - 6`` is not held.
   * - cleared by the packet start accepted at ``k`` (flag 0 from ``k + 1``)
     - up to ``r = k - 6``. The event of ``k`` and those of ``k - 5`` to ``k - 1`` update
       the integrator.
   * - cleared by ``rx_enable`` going to 0 at ``E`` (flag 0 from ``E + 1``)
     - up to ``r = E - 6``

After LOPS the path re-acquires, and its first event carries the new-offset flag, so it
restarts the offset and never reaches P2. After re-acquisition the hold therefore covers the
second and later packet starts that are accepted at least six cycles before the packet start
that clears LOPS. With a clear count of 1 it covers none.

Configuration write
~~~~~~~~~~~~~~~~~~~

A ``GAINS`` write is applied at ``E``. Its ``lops_hold`` is used by every event whose P2
cycle is ``E`` or later, that is, by packet starts accepted from ``r = E - 6`` on. ``KP`` and
``KI`` are used from P1 in cycle ``E``, by packet starts from ``r = E - 5`` on, so the event
of ``r = E - 6`` takes the old gains and the new ``lops_hold``. A held integrator keeps its
value when the bit is cleared, and the path's later events integrate from it even while the
path is still in LOPS. The hold stores nothing but the bit, so the bit can be changed in any
cycle.

Logic
~~~~~

The change is in ``ces_cfg`` and ``ces_pi``, with the new wires in ``ces``:

* ``ces_cfg`` holds ``lops_hold`` in one new flop beside ``KP`` and ``KI``, loaded by the same
  write enable, and adds it to the ``GAINS`` read-back.
* ``ces_pi`` takes the LOPS flags of ``ces_playout``, selects the flag of the event in P2
  with the stage's one-hot path select ``p2_select``, and ANDs it with ``lops_hold``. The
  result clears the 32 bits of the integrator step at the adder input.

This is about 60 gates and one flop. Synthesized alone before and after the patch (``make
eco-count``, runs/eco_function.rst), ``ces_pi`` gains 57 generic gates and ``ces_cfg`` 3
with the flop. Every input of the hold term comes from a flop, so it is ready early in the
cycle, and the loop gains one AND stage on the adder's step input.

The ECO netlist is synthesized from a second form of the patched copy, in which the hold
selects the integrator's old value behind the adder and its limits instead of clearing the
step ahead of them. A zero step gives the old value and raises neither limit flag, so the
two forms are equal, and sign-off's rtl check compares the final netlist with the patched
RTL. The adder then keeps its base cells, and the loop gains a 2:1 select at the P3
register's input. With the first form the whole adder was new logic (564 cells on flow_16b),
and its layout missed setup by 0.464 ns (runs/eco_layout_16b.rst). On flow_18b the second
form adds 134 cone cells (eco_layout_18b), as it did on flow_18a (eco_layout_18a). The loop
reads +1.465 ns after repair with global-route parasitics in the layout stage of both runs,
and +1.011 ns at slow in the final stage of eco_layout_18b.

The base design leaves whitespace, a clock leaf with spare fanout and a scan stitch point
near the PI engine. The ECO is a script on the routed base database, proved equal to
the patched RTL and signed off with its own configuration and the same limits.

ECO revision build
~~~~~~~~~~~~~~~~~~

The RTL change is the patch ``eco/anti_windup.patch`` against the frozen ``rtl/`` files.
``make eco-rtl`` applies it to a copy in ``build/eco/rtl``, and the frozen files are never
edited. The ECO revision has its own design file (``design_eco.json``, naming the patched
copies) and sign-off configuration (``signoff/ces_eco.toml``, with the same limits). The
netlist form is the patch ``eco/anti_windup_select.patch``, applied to a second copy in
``build/eco/select``, which only the ECO revision's synthesis reads. The
model gives the ECO revision's behaviour under its ``anti_windup`` option, whose default is
the base design.

ECO revision layout
~~~~~~~~~~~~~~~~~~~

The ECO revision is laid out from the routed base database, never from its own placement.
``make eco-layout`` synthesizes the netlist form with the flow's synthesis script and runs
``eco/layout.py`` on this checkout's final database (``build/flow/final/ces.odb``, built
first if needed), or on the one that ``ECO_BASE=...`` names:

* The registers whose next state differs are found by simulating both netlists with random
  patterns, some of them biased so that a term of a wide OR shows. Registers that synthesis
  named differently are paired by their next state first. Every register that reads an
  added one counts as changed whatever the patterns show.
* The fan-in cones of the changed registers are copied from the new netlist up to registers,
  macros and ports, and the old cones are swept. A cone also ends at a signal with the
  function of a net in the old cones on every pattern (the limited sum ahead of the
  integrator's select), which is then taken from that net, and the sweep keeps the net and
  the logic behind it. Signals that the patterns leave nearly constant (fewer than 64 ones
  or zeros) are never matched. A cone input is taken from the register's
  net or a buffered copy of it with a load to spare. Where the new loads lie more than
  300 um from that source, or would take its net over 8 loads, they are fed through a
  buffer placed beside the source, so the base net gains one short branch.
* New cells start at the mean position of what they connect to. A source more than 600 um
  from every changed register that it feeds does not pull them, so the logic stays beside
  the PI engine and only the source's own signal crosses the block. On flow_18a the twelve
  LOPS flags lie in the southern channel at x = 1,362 to 2,420 um, on average 1.61 mm east
  and 0.61 mm south of ``pi.freq_integ`` (x = 153 to 592 um, northern channel), on the far
  side of the middle SRAM strip. eco_layout_18b leaves them, the other 96 LOPS registers
  and the 12 LOPS clock gates where flow_18b has them (cell locations read from both final
  databases).
  The cell that drives a changed register's data pin is placed beside that register, and
  the cells behind it are placed again around it.
* ``lops_hold`` joins a leaf of its own gated clock (the ``GAINS`` gate) nearest the PI
  engine whose driver has fewer than 8 loads, sits among that leaf's registers and enters
  the scan chain in front of the nearest of them.
* The patched database is simulated again against the new netlist, and the stage stops on
  any register that still differs.
* Only the new nets are repaired (fanout, slew of at most 0.3 ns, and setup with a 0.5 ns
  margin), with every other cell and net held. Repair times the new nets on estimated
  wires, never on an extraction of the base, which would leave them without parasitics.
  Two rounds run on placement estimates and a last one on the incremental global route,
  which sees the detours around the SRAM strips.
* The new cells are legalized with the base locked, apart from base logic cells within
  10 um of a new cell. Registers and clock-tree cells never move. The stage fails if more
  than 2% of the base's placed cells move.
* Only the nets with a new, moved or resized cell, or with changed pins, lose their wires
  and are routed again. Antenna repair, fill, extraction at sign-off's corners, the final
  views and the GDS follow as in the base flow.

``make eco-check-scan`` shifts through the ECO revision's chains, with the lengthened chain
taken from the list that the stage writes.

Protocol models
---------------

The ordering rules of the receive path were checked in two Murphi models before the receive
RTL was trusted. The models, what they leave out and how to run them are described in the
note Protocol models. What they found and what we had to decide is listed here.

Findings
~~~~~~~~

* A wrong-length packet with the same sequence number as a packet still in flight corrupts
  the slot. Both pass the header check, the first is accepted, and the slot is played with
  the second one's bytes. Identical duplicates are harmless. The case is now closed at the
  header check, where the later packet is dropped as a duplicate while the earlier one is in
  flight (see the interface specification, Header check).
* The request-first rule at the done check is needed (see Done check).
* The done must wait for the packet's last write. A done at ``k_last + 10`` alone marks a
  slot valid while its word is still held in a FIFO.
* Write order per word, which the bank FIFOs give, is the only protection of a re-acquired
  slot against late writes of a packet from before the re-acquisition. No write may pass an
  earlier one in its FIFO.
* Each in-flight packet needs its own stale flag, set at every adoption of its path.
* The window step of the done check is never reached, and the slot found at the done always
  equals the slot the packet wrote, so the done check needs no slot comparison.
* A header check and a done of one path in one cycle give the same result in either order
  in the models, which do not carry the duplicate rule for packets in flight.
* With bank blocking that never pauses, two and then three in-flight entries overflowed in
  the pipeline model. This led to the sizing of the in-flight table above.
* From every reachable state the path can play packets again and clear LOPS.

Decisions
~~~~~~~~~

* A word offered at an edge can be written at the next edge at the earliest, and the done
  edge is ``max(k_last + 10, c + 1)`` for the last write at edge ``c``.
* Drops at the header check are counted like drops at the done (late, window, duplicate). A
  packet for a disabled path is not counted.
* The gap and packet counts are cleared when the path enters ``ACQUIRE`` and when it is
  disabled, so a re-acquired path needs a full set count of new gaps before it re-acquires
  again.
* ``s_axis_tready`` is cleared when a FIFO holds three words (see FIFO depth).
* Each path keeps its current word with its tag (see On-demand reads).
* The reset ``N`` is 10 at 24 paths (see Slots), and ``T`` is at most 62 bytes.
* Within one edge a path's events are applied as request, done check, header check and
  ``rx_enable`` transition, and the header check does not see a done of the same edge (see
  the interface specification, Header check).
* The LOPS hold of the ECO is one flop, bit 16 of ``GAINS``.

RTL freeze
----------

The RTL is frozen at commit a6f3a38, after the first full pass of the block through the
clock tree and global route and the changes that its reports called for (runs/place_12e.rst,
runs/cts_12a.rst). From then on an RTL change needs a reason from a report, a review or a
failing test, and the reason is written in its commit and in its run record. Coverage runs in
CI from the freeze on. The outline is frozen with the RTL (see Floorplan).
