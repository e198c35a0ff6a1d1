Daloa-CES interface specification
=================================

The engine has two clocks, an AXI4-Stream pair to the switch core on its east side, two byte
buses and the recovered-clock enables to the framer on its west side, and a scan interface.
Every input is taken by a flop at the port and every output is driven by a flop, with no
logic between. All numbers here hold for every ``PATHS`` from 12 to 24, and the block is
built with ``PATHS`` = 12. Sizes that depend on ``PATHS`` are given by the functions of the
specification's Sizes section:
``DEPTH_WORDS = floor(4096 / PATHS)``, ``HALF_WORDS = floor(512 / (2 * PATHS))`` and
``STRIDE = floor(256 / PATHS)``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - port
     - dir
     - width
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, 8.5 ns
   * - ``ref_clk``
     - in
     - 1
     - south
     - reference clock, 51.44 ns (19.44 MHz), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assert
   * - ``ref_rst_n``
     - in
     - 1
     - south
     - reference reset, active low, asynchronous assert
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift, clock gates transparent
   * - ``test_mode``
     - in
     - 1
     - south
     - reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 8
     - south
     - chain inputs (chains 0 to 6 core, chain 7 reference)
   * - ``scan_out``
     - out
     - 8
     - south
     - chain outputs (tied to 0 in the RTL, the last flop of each chain once stitched)
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 32, 4, 1, 1
     - east
     - ingress from the switch core
   * - ``s_axis_tready``
     - out
     - 1
     - east
     - ingress ready
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 32, 4, 1, 1
     - east
     - egress to the switch core
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - egress ready
   * - ``fr_rx_valid``, ``fr_rx_path``, ``fr_rx_data``
     - in
     - 1, 5, 8
     - west
     - framer bytes to the packetizer
   * - ``fr_tx_req``, ``fr_tx_path``
     - in
     - 1, 5
     - west
     - playout requests
   * - ``fr_tx_valid``, ``fr_tx_data``
     - out
     - 1, 8
     - west
     - playout answers
   * - ``fr_rclk_en``
     - out
     - ``PATHS``
     - west
     - recovered-clock enables, one per path

Port timing is given against the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay (max, min)
   * - ``s_axis_*``, ``m_axis_*``
     - ``func``
     - ``core_clk``
     - 3.4 ns, 0 ns
   * - ``fr_*``
     - ``func``
     - ``core_clk``
     - 5.5 ns, 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``func``
     - ``core_clk``
     - 3.4 ns, 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - ``ref_clk``
     - 3.4 ns, 0 ns
   * - every data port, scan ports included
     - ``shift``
     - clock of the chain or register behind the port
     - 10 ns, 0 ns

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The reset ports are
asynchronous and bounded to their synchronizers at 8.5 ns. ``scan_en`` and ``test_mode``
are static, 0 in ``func`` and 1 in ``shift``. Path numbers are 5 bits wide for every
``PATHS``.

Conventions
-----------

Rising edges of ``core_clk`` are numbered. Cycle ``k`` is the time from edge ``k`` to edge
``k + 1``. A transfer is accepted at edge ``a`` when it is valid (and ready) in cycle
``a - 1`` and the port register takes it at edge ``a``. An output is visible in cycle ``k``
when its flop is loaded at edge ``k``. A state change "at edge ``E``" is seen by logic in
cycle ``E``.

Every input is taken by a flop at the port, except ``m_axis_tready``. An AXI master must act
on ready in the cycle it is offered, so ``m_axis_tready`` goes straight to the egress queue and
the enables of the egress port registers, within its 3.4 ns input budget.

On both AXI ports lane ``k`` (``tdata[8k+7:8k]``) carries packet byte ``4 * beat + k``.
``tkeep`` is all ones on every beat but the last, whose ``tkeep`` is contiguous from lane 0.
Multi-byte fields on the wire are big-endian. Frames arrive and leave without FCS.

Ingress frames
--------------

Pseudowire packet
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bytes
     - field
   * - 0 to 11
     - destination and source MAC, not checked
   * - 12, 13
     - EtherType. 0x8100 means a VLAN tag with its TCI in bytes 14, 15 and the EtherType in
       16, 17
   * - next 4 or 8
     - one or two MPLS label entries. Label is the top 20 bits and S is bit 8. The entry with
       S = 1 is the bottom label, and an outer label is ignored
   * - next 4
     - control word. Byte 0 bits [7:4] must be 0, bit 3 is L and bit 2 is R. Byte 1 bits
       [5:0] are ``LEN``. Bytes 2, 3 are ``SEQ``
   * - next 12
     - RTP header. Bytes 4 to 7 are the timestamp ``R``, the rest is ignored
   * - rest
     - payload, then padding

The EtherType must be 0x8847. A bottom label equal to ``CONFIG_LABEL`` (0xFFFFF) marks a
configuration packet. Otherwise the path is the lowest ``p`` with ``CTRL.rx_enable`` = 1 and
``RX_LABEL`` equal to the bottom label, both as held when the bottom label's beat is
accepted.

If ``LEN`` is not 0, the payload is ``LEN - 16`` bytes, or the bytes up to ``tlast`` if
fewer, and any later bytes up to ``tlast`` are padding. ``LEN`` from 1 to 16 is a length
error. If ``LEN`` is 0, the payload is every byte after the RTP header.

A frame is a parse drop, counted in ``CNT_PARSE``, when its EtherType is wrong, no S = 1
entry is found within two entries, its label matches no enabled path, byte 0 of its control
word has a bit in [7:4] set, or it ends before the payload starts. The L and R bits of each
packet matched to a path are kept in ``STATUS`` at its header check.

Ready
~~~~~

``s_axis_tready`` is a flop cleared by the internal core reset. It is 0 while the core
domain is in reset and in the first cycle after the release, and it is first loaded at the
edge after the release (see Resets at the ports). From then on it is loaded at each edge
with 0 when any jitter-buffer write FIFO holds three or more words after that edge, and
with 1 otherwise. Ingress then never loses a word.

Receive path
------------

Configuration of a path
~~~~~~~~~~~~~~~~~~~~~~~

Each path has a payload length ``L`` (1 to 256), a slot count ``N`` (2 to 32) and a fill
level ``F`` (1 to ``N - 1``), with ``N * S <= 8 * DEPTH_WORDS`` for the slot size
``S = 4 * ceil((L + 4) / 4)``. Slot ``i`` occupies bytes ``i * S`` to ``i * S + S - 1`` of the
path's region. Slot bytes 0 to 3 hold the RTP timestamp (slot byte 0 is ``R[31:24]``), and
slot byte ``4 + j`` holds payload byte ``j``. Region byte ``b`` is in global word
``p * DEPTH_WORDS + b / 8`` at lane ``b mod 8`` (DIN bits ``[8 * lane + 7 : 8 * lane]``).
Global word ``w`` is in bank ``w mod 8`` at address ``w / 8``.

Record
~~~~~~

The record of a path holds its state (``DISABLED``, ``ACQUIRE``, ``FILL``, ``PLAY``),
``exp_seq`` (the sequence number of the head slot), ``head`` (0 to ``N - 1``), ``byte_off``
(next byte of the head slot), the gap flag, ``valid[31:0]``, the consecutive-gap and
consecutive-packet counts (each saturating at 15), the LOPS flag, the new-offset flag and
the current word.

* ``rx_enable`` going from 0 to 1 at edge ``E`` puts the path in ``ACQUIRE`` at ``E + 1``,
  with the new-offset flag set.
* ``rx_enable`` going from 1 to 0 at edge ``E`` puts the path in ``DISABLED`` at ``E + 1``,
  with ``valid``, LOPS, both counts, ``byte_off`` and the gap flag cleared.
* Entering ``ACQUIRE`` for any reason clears ``valid``, ``byte_off``, the gap flag and both
  counts, and sets the new-offset flag.

Header check
~~~~~~~~~~~~

The header check of a packet is at edge ``h = a + 2``, where ``a`` accepts the beat that
carries the last byte of ``SEQ``. It uses the record after any playout request of the same
cycle has been applied. A frame whose last beat is accepted before ``h`` has no header check
and is only a parse drop.

* ``DISABLED``: the packet is dropped without a count. This includes a packet whose path
  was disabled after its label beat.
* ``ACQUIRE``: the path adopts the packet. ``exp_seq`` becomes ``SEQ``, ``head`` and
  ``byte_off`` become 0, ``valid`` is cleared and the state becomes ``FILL``. The packet goes
  to slot 0.
* ``FILL`` or ``PLAY``: with ``d = (SEQ - exp_seq) mod 2^16``, the packet is dropped as late
  if ``d >= 32768``, outside the window if ``d >= N``, as late if ``d = 0`` while ``byte_off``
  is not 0 or the gap flag is set, and as a duplicate if ``valid[(head + d) mod N]`` is 1.
  The checks are taken in that order, so a copy of the packet being played counts as late.
  It is also dropped as a duplicate when an earlier packet of the
  same path with the same ``SEQ`` has passed its header check and has not yet had its done
  check, unless that earlier packet is stale. Drops are counted in ``CNT_LATE``,
  ``CNT_WINDOW`` and ``CNT_DUP``. Otherwise the packet goes to slot ``(head + d) mod N``.

Within one edge the events of one path are applied in this order: the playout request, the
done check, the header check and the ``rx_enable`` transition. The header check does not see
a done of the same edge, so it judges the valid bit and the packets in flight as they were
before that done.

A packet dropped here writes nothing. A packet that passes writes the four timestamp bytes
and payload bytes 0 to ``L - 1`` of its slot, and discards any payload beyond.

Writes
~~~~~~

Each 64-bit word that a packet writes is offered at edge ``a + 3``, where ``a`` accepts the
beat that carries the last slot byte the word receives from this packet, or the packet's
last beat if the packet ends first. The word enters its bank's FIFO (four entries) at that
edge. A word that receives no byte of the packet is not offered. At each edge ``c`` a bank
writes the head of its FIFO, if that word entered at ``c - 1`` or earlier and no playout
read uses the bank at ``c``. One word per bank is written per edge.

Done check
~~~~~~~~~~

The done edge is ``D = max(k_last + 10, c + 1)``, where ``k_last`` accepts the packet's last
beat and ``c`` is the edge of its last write. At most one done check is made per edge. Two
packets can become ready at one edge only while playout reads hold FIFO writes back. The
earlier one is then judged at that edge and the other one edge later, and the order of the
two dones is free. At its done edge a packet that passed its header check is judged in this
order.

#. Its payload length is not ``L``, or ``LEN`` was a length error: length drop
   (``CNT_LENGTH``).
#. The state is not ``FILL`` or ``PLAY``, or the path has adopted a packet since this
   packet's header check: dropped without a count.
#. With ``d`` measured again after any request of the same cycle has been applied, the
   packet is late (``CNT_LATE``) if ``d >= 32768`` or if ``d = 0`` and the head slot has
   started (``byte_off`` not 0 or the gap flag set). It is outside the window
   (``CNT_WINDOW``) if ``d >= N``, and a duplicate (``CNT_DUP``) if its slot is valid.
#. Otherwise it is accepted. ``valid[(head + d) mod N]`` is set at ``D`` and ``CNT_GOOD``
   counts it. In ``FILL`` the state becomes ``PLAY`` at ``D`` if ``d >= F - 1``.

Playout
-------

Answer timing
~~~~~~~~~~~~~

A request in cycle ``n`` (``fr_tx_req`` = 1, ``fr_tx_path`` = ``p``, accepted at
``r = n + 1``) is answered in cycle ``n + 6``. ``fr_tx_valid`` is 1 and ``fr_tx_data``
carries the byte in that cycle only. In every cycle without an answer ``fr_tx_valid`` and
``fr_tx_data`` are 0. The framer bus has no back-pressure and carries at most one request
per cycle.

Request rules
~~~~~~~~~~~~~

The record update of a request commits at ``r + 1``.

* If ``p >= PATHS``, ``rx_enable`` is 0 in cycle ``r``, or the state is ``DISABLED``,
  ``ACQUIRE`` or ``FILL``, the answer is 0xFF and nothing changes.
* ``PLAY`` with ``byte_off`` = 0 and ``valid[head]`` = 1 is a packet start. The answer is
  payload byte 0 and a recovery event is made. The gap count is cleared, the packet count
  goes up by one, and if LOPS is set and the packet count is at least the clear count, LOPS
  is cleared.
* ``PLAY`` with ``byte_off`` = 0 and ``valid[head]`` = 0 is a gap start. The answer is 0xFF,
  ``CNT_GAP`` counts it, the gap flag is set, the packet count is cleared and the gap count
  goes up by one. If the gap count is then at least the set count, LOPS is set and the path
  enters ``ACQUIRE``. The rest of that slot is never played, and later requests are answered
  0xFF until the path plays again.
* ``PLAY`` with ``byte_off`` > 0 answers payload byte ``byte_off``, or 0xFF with the gap
  flag set.
* After a played byte ``byte_off`` goes up by one. When it reaches ``L`` the slot ends:
  ``valid[head]`` is cleared, ``head`` becomes ``(head + 1) mod N``, ``exp_seq`` goes up by
  one, and ``byte_off`` and the gap flag are cleared. With ``L`` = 1 a slot starts and ends
  in one request.

Jitter-buffer reads
~~~~~~~~~~~~~~~~~~~

At a packet start, playout reads the word that holds slot byte 0 and, if it is different,
the word that holds slot byte 4. The current word then becomes the word of slot byte 4. For
any other played byte that is not a gap, the byte's word is read if it differs from the
current word, and then becomes the current word. Gaps read nothing. Reads for a request
accepted at ``r`` use the SRAM at edge ``r + 2``.

Clock recovery
--------------

Event
~~~~~

A packet start of path ``p`` accepted at ``r`` makes an event with the slot's timestamp
``R``, the local timestamp ``L`` held by the ``T`` register in cycle ``r - 1`` (the request
cycle) and the new-offset flag, which is then cleared. The event enters stage P0 at
``r + 4``. Playout makes at most one event per cycle, and every event is taken.

PI stages
~~~~~~~~~

* P0, in cycle ``r + 4``: ``d = (L - R) mod 2^32``.
* P1, in cycle ``c = r + 5``: if the timebase is not valid in cycle ``c``, the event is
  dropped. Otherwise ``e = (d - offset[p]) mod 2^32`` as a signed 32-bit value. The event
  restarts the offset if ``offset_valid[p]`` is 0, if it carries the new-offset flag, or if
  ``EMAX`` is not 0 and ``|e| > EMAX`` (with ``|-2^31| = 2^31``). A restart sets
  ``offset[p] = d`` and ``offset_valid[p] = 1`` at ``c + 1`` and ends the event. Otherwise
  the event carries ``eI = e >>> KI`` and ``eP = e >>> KP`` (arithmetic shifts, gains as held
  in cycle ``c``).
* In every cycle in which the timebase is not valid, every ``offset_valid`` bit is cleared
  at the next edge.
* P2, in cycle ``c + 1``: ``I[p] = sat32(I[p] + eI)`` at ``c + 2``, saturated to
  ``[-2^31, 2^31 - 1]``. An event of the same path in the next cycle reads this value.
* P3, in cycle ``c + 2``: ``F[p] = clamp(FNOM[p] + I[p] + eP, 0, 2^32 - 1)`` in exact
  arithmetic, loaded at ``c + 3 = r + 8``.

Integrator hold
~~~~~~~~~~~~~~~

In the ECO revision an event is held when ``GAINS.lops_hold`` is 1 and the LOPS flag of its
path (``STATUS[0]``) is 1, both as held in its P2 cycle ``c + 1 = r + 6``. A held event
takes ``eI = 0`` in P2, so ``I[p]`` keeps its value, saturated or not. Its P1 and P3 work is
unchanged, and P3 loads ``F[p] = clamp(FNOM[p] + I[p] + eP, 0, 2^32 - 1)`` at ``r + 8``. With
``lops_hold`` at 0, and in the base design, no event is held.

The LOPS flag is set at ``g + 1`` by the gap start accepted at ``g`` that reaches the set
count. It is cleared at ``k + 1`` by the packet start accepted at ``k`` that reaches the clear
count, and at ``E + 1`` when ``rx_enable`` goes to 0 at ``E``. The hold thus takes the events
of packet starts accepted from ``g - 5`` on, and gives up with those from ``k - 5`` (or
``E - 5``) on, the clearing packet start included.

NCO
~~~

At every edge, for every path, ``{carry, phase[p]} = phase[p] + F[p]`` and ``fr_rclk_en[p]``
takes the carry. A frequency word loaded at edge ``k`` first changes ``fr_rclk_en`` at
``k + 1``. Reset values are ``F`` = 0, phase 0, ``I`` = 0, offsets invalid and
``fr_rclk_en`` = 0.

Timestamp unit
~~~~~~~~~~~~~~

* Reference domain: counter ``C`` is cleared by the reference reset and then counts up at
  every ``ref_clk`` edge. The Gray register ``G`` takes ``gray(C + 1)`` at the same edge, so
  ``G = gray(C)`` always.
* Core domain: ``S1 = G`` and ``S2 = S1`` through ``ces_sync``, and ``T = gray2bin(S2)`` at
  every core edge.
* A reference-reset flag is two core flops, cleared asynchronously by ``ref_rst_n`` and
  shifting in 1.
* At each core edge a step is bad if the flag is 0 or ``(gray2bin(S2) - T) mod 2^32`` is
  neither 0 nor 1. A good count goes to 0 on a bad step and otherwise up to 3. The timebase
  becomes valid when a good step finds the count at 3, so four good steps in a row are
  needed.
* The core reset clears ``S1``, ``S2``, ``T``, the good count and the valid flag. Only
  ``ref_rst_n`` clears the reference-reset flag, and only the reference reset clears ``C``
  and ``G``.

``ref_clk`` may stop and restart. ``T`` then holds, a step of 0 is a good step, and the
timebase stays valid.

Transmit path
-------------

Packetizer
~~~~~~~~~~

A framer byte in cycle ``n`` (``fr_rx_valid`` = 1, ``fr_rx_path`` = ``p`` below ``PATHS``,
``CTRL.tx_enable`` = 1) is appended to path ``p``'s current payload of ``P`` bytes. The first
byte of a payload takes ``T`` as held in cycle ``n`` as the payload's timestamp. Payloads
alternate between the path's two halves. A payload is judged at the byte that ends its first
word (byte 8, or its last byte if ``P`` is below 8). If both halves then hold unsent payloads,
it is discarded whole and counted in ``CNT_OVERRUN``. A framer byte in cycle ``n`` is judged
against the halves as they are at edge ``n + 1``. A payload is also discarded from a later
word whose last byte finds the packetizer's write queue (``PATHS / 2 + 4`` words) full.
Completed payloads are queued, and data packets leave in the order their payloads completed.
Clearing ``tx_enable`` discards only the partial payload. Payloads already queued are still
sent.

Data packet
~~~~~~~~~~~

For a template ``t[0]`` to ``t[T - 1]`` with ``H = T - 8``, sequence number ``s`` and
timestamp ``ts``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bytes
     - content
   * - 0 to ``H - 1``
     - ``t[0]`` to ``t[H - 1]`` (Ethernet, VLAN, labels)
   * - ``H``, ``H + 1``
     - ``t[H]``, ``t[H + 1]`` (control-word flags and ``LEN``)
   * - ``H + 2``, ``H + 3``
     - ``s[15:8]``, ``s[7:0]``
   * - ``H + 4``, ``H + 5``
     - ``t[H + 2]``, ``t[H + 3]`` (RTP version byte and payload type)
   * - ``H + 6``, ``H + 7``
     - ``s[15:8]``, ``s[7:0]``
   * - ``H + 8`` to ``H + 11``
     - ``ts``, most significant byte first
   * - ``H + 12`` to ``H + 15``
     - ``t[H + 4]`` to ``t[H + 7]`` (SSRC)
   * - ``T + 8`` to ``T + 7 + P``
     - payload

Template word ``i`` holds ``t[4i]`` to ``t[4i + 3]`` with ``t[4i]`` in bits [7:0], the same
lane order as AXI. ``s`` is the path's ``TX_SEQ``, which is sampled and goes up by one when a
data packet's first beat is formed. No padding is added, so a short packet's template must
carry ``LEN = P + 16``.

Egress
~~~~~~

``m_axis_tvalid`` stays 1 from the first to the last beat of a packet, and data are held
while ``m_axis_tready`` is 0. There is at most one idle cycle between packets, and packets
never interleave. Data packets leave in the order they completed. A configuration response
goes after the data packets complete before it, and ahead of those complete at the same edge
or later.

A data packet is complete at the edge that takes its last framer byte. A response is
complete at the edge after its eighth command's execution, or, with fewer commands, at
``max(E, k_last) + 1``, where ``E`` is its last command's execution and ``k_last`` accepts
the request's last beat, and at ``k_last + 1`` without commands. A command executes at
``E = a + 8`` (Command timing), except that a template command that is not rejected
executes at its template SRAM access, which comes later and waits for the egress's template
reads. A data packet that completes between ``a + 9`` of such a command and the response's
completion can therefore go on either side of the response.

A packet's first beat is valid no earlier than the cycle after it is complete. Its last beat
is transferred no later than if every packet were sent in the order of completion, each
starting in its due cycle or after one idle cycle behind the previous packet, whichever is
later, with the stalls of ``m_axis_tready``. A response is due 32 cycles after it is
complete. A data packet is due 7 cycles after the edge that writes its last payload word.
Payload words are written in the order of the framer bytes that end them (every eighth byte
of a payload that is not discarded, and its last byte). A word whose last byte is in cycle
``n`` is written no later than two edges after the later of edge ``n + 3`` and the edge that
writes the word before it.

A half holds an unsent payload until the egress has read the payload's last word. With the
beats of a packet counted from 0, let ``r`` be the beat that carries payload byte
``8 * floor((P - 1) / 8)``. The half is free from the edge that transfers beat ``r - 3`` at
the latest, and not before two edges after the edge that transfers beat ``r - 5``. The
egress bound of the specification (``P >= ceil((T + 15) / 3)``) guarantees that no payload is
discarded with every path at the full framer rate, also when one path takes every byte.

Configuration
-------------

Packet and commands
~~~~~~~~~~~~~~~~~~~

A configuration packet has the ingress header up to and including a bottom label of
``CONFIG_LABEL``, followed directly by commands of two 32-bit words each.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - word0
     - [31:28]
     - opcode: 0 no-op, 1 register write, 2 register read, 3 template write, 4 template read
   * - word0
     - [27:24]
     - reserved in the request, status in the response
   * - word0
     - [23:16]
     - path, 0xFF for global registers
   * - word0
     - [15:0]
     - register address or template word index
   * - word1
     - [31:0]
     - data

The first eight whole commands are executed, and later words and a trailing single word are
ignored.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - bad opcode (5 to 15)
   * - 2
     - bad path (not below ``PATHS`` and not 0xFF, or 0xFF with a template command)
   * - 3
     - bad address, write to a read-only register, or template index not below ``STRIDE``
   * - 4
     - value or state rejected, register unchanged

The first check that fails, in the table's order, gives the status. A no-op answers 0 for
any path.

Response
~~~~~~~~

Each executed configuration packet gets one response on the egress. It carries the
request's header up to and including the bottom label with the destination and source MAC
swapped. For each executed command it then carries word0 with the status in [27:24], and
word1. Word1 is the read data for a read with status 0, 0 for a read with another status,
and the data as received for every other command.

A configuration packet whose bottom label is accepted before the previous response's last
beat has been transferred is dropped whole. ``CNT_CFGDROP`` counts it, none of its commands
are executed and no response is sent. A packet whose first beat comes after that transfer is
executed.

Command timing
~~~~~~~~~~~~~~

A register command whose last byte is accepted at edge ``a`` is applied at ``E = a + 8``.
Every register it changes holds its new value from ``E`` on, and for ``FNOM`` so do the NCO
frequency word and the integrator. Other units react from cycle ``E``. A read returns the
value held just before ``E``.

Status, counters, ``FREQ``, ``INTEGRATOR``, ``TIME`` and ``TB_STATUS`` reach the register
file through a short pipeline. A read returns the value at some edge from ``E - 4`` to
``E - 1``, so a test reads them at least four cycles after the last change it expects.

Template commands are executed when the template SRAM is free, in command order, each within
28 cycles of the later of ``E = a + 8`` and the previous template command's execution. A
template write is used by every data packet of the path whose first beat leaves after the
response that carries the write.

Registers
---------

Per-path registers (path 0 to ``PATHS - 1``):

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - addr
     - name
     - fields
     - access
   * - 0x00
     - ``CTRL``
     - [0] ``rx_enable``, [1] ``tx_enable``, [2] reserved, reads 0
     - RW
   * - 0x01
     - ``RX_LABEL``
     - [19:0] label
     - RW, rejected while ``rx_enable``
   * - 0x02
     - ``RX_FORMAT``
     - [8:0] ``L``, [21:16] ``N``, [28:24] ``F``
     - RW, rejected while ``rx_enable`` or if out of range
   * - 0x03
     - ``LOPS_CFG``
     - [3:0] set count, [7:4] clear count, each 1 to 15
     - RW, 0 rejected
   * - 0x04
     - ``FNOM``
     - [31:0] nominal frequency word
     - RW, a write also loads the NCO word and clears the integrator
   * - 0x05
     - ``TX_FORMAT``
     - [8:0] ``P`` (1 to ``8 * HALF_WORDS``), [21:16] ``T`` (even, 26 to
       ``min(4 * STRIDE, 62)``)
     - RW, rejected while ``tx_enable`` or if out of range
   * - 0x06
     - ``TX_SEQ``
     - [15:0] next egress sequence number
     - RW
   * - 0x10
     - ``STATUS``
     - [0] LOPS, [2:1] state (0 ``DISABLED``, 1 ``ACQUIRE``, 2 ``FILL``, 3 ``PLAY``),
       [3] offset valid, [4] last L, [5] last R
     - RO
   * - 0x11
     - ``FREQ``
     - current NCO frequency word
     - RO
   * - 0x12
     - ``INTEGRATOR``
     - integrator, two's complement
     - RO
   * - 0x13 to 0x19
     - ``CNT_GOOD``, ``CNT_LATE``, ``CNT_DUP``, ``CNT_WINDOW``, ``CNT_LENGTH``, ``CNT_GAP``,
       ``CNT_OVERRUN``
     - [15:0], wrapping
     - read, any write clears

Global registers (path 0xFF):

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - addr
     - name
     - fields
     - access
   * - 0x00
     - ``GAINS``
     - [4:0] ``KP``, [12:8] ``KI``, [16] ``lops_hold`` (ECO revision, see Integrator hold;
       reads 0 and ignores writes in the base design)
     - RW
   * - 0x01
     - ``EMAX``
     - [31:0] largest phase error taken by the loop, 0 for no limit
     - RW
   * - 0x02
     - ``ID``
     - ``{8'hCE, 8'h01, PATHS[7:0], STRIDE[7:0]}`` (0xCE010C15 at 12 paths)
     - RO
   * - 0x03
     - ``TIME``
     - local timestamp ``T``
     - RO
   * - 0x04
     - ``TB_STATUS``
     - [0] timebase valid
     - RO
   * - 0x05
     - ``CNT_PARSE``
     - [15:0], wrapping
     - read, any write clears
   * - 0x06
     - ``CNT_CFGDROP``
     - [15:0], wrapping
     - read, any write clears

Unused bits read 0 and are ignored on write. An address not in the tables gives status 3,
and so does a write to a read-only register. A write to a counter clears it and gives status
0. A ``RX_FORMAT`` write is rejected unless ``L`` is 1 to 256, ``N`` is 2 to 32, ``F`` is 1
to ``N - 1`` and ``N * S <= 8 * DEPTH_WORDS``.

Counter strobes are registered. A done result is counted in cycle ``D`` and a header-check
drop in cycle ``h + 1``, or, when a done-check drop of the same kind is counted in that cycle,
in the first later cycle without one. A gap is counted in cycle ``r + 1``, where ``r`` accepts
the request that starts it. A parse or configuration drop is counted in cycle ``a + 1``, where
``a`` accepts the beat that decides it (the frame's last beat at the latest), and an overrun
in cycle ``n + 2`` for the framer byte in cycle ``n`` that discards the payload. A counter
holds its new value from the edge after its strobe (``D + 1``, ``h + 2``, ``r + 2``,
``a + 2``), and a clear at that edge wins.

.. list-table:: Reset values
   :header-rows: 1

   * - register
     - value
   * - ``CTRL``, ``RX_LABEL``, ``FNOM``, ``TX_SEQ``, counters
     - 0
   * - ``RX_FORMAT``
     - ``L`` = 128, ``N`` = ``min(15, floor(8 * DEPTH_WORDS / 132))`` (15 at 12 and 16 paths,
       10 at 24), ``F`` = 4
   * - ``LOPS_CFG``
     - set 3, clear 3
   * - ``TX_FORMAT``
     - ``P`` = ``min(128, 8 * HALF_WORDS)``, ``T`` = 34
   * - ``GAINS``
     - ``KP`` = 8, ``KI`` = 16, ``lops_hold`` = 0
   * - ``EMAX``
     - 0x00010000

The template SRAM is not reset, and a template word must be written before its first use.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports while in reset
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``s_axis_tready``, ``m_axis_tvalid``, ``fr_tx_valid`` and ``fr_rclk_en`` are 0,
       framer requests and bytes are ignored
   * - ``ref_rst_n``
     - 2 ``ref_clk`` cycles
     - no port stops, the timebase goes invalid

If edge ``k`` is the first to sample ``core_rst_n`` high, the internal reset is released at
``k + 1``. ``s_axis_tready`` is still 0 in cycle ``k + 1`` and is 1 from cycle ``k + 2``, so
the first beat that can be accepted is offered in cycle ``k + 2`` and taken at ``k + 3``. A
beat offered earlier is not accepted. A framer request or framer byte in cycle ``k + 1`` is
accepted at ``k + 2`` and served. Such a request is answered normally (0xFF, because every
path is disabled).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - receive write and playout read on one SRAM bank at one edge
     - The read is done, and the write waits in its FIFO. Playout never stalls. The done
       edge moves only if the packet's last write falls after ``k_last + 9``.
   * - playout request and header check for one path in one cycle
     - The request is applied first.
   * - late packet and playout reaching its slot in one cycle
     - The request starts the slot as a gap, and the header check drops the packet as late.
       A header check one cycle earlier passes the packet and its done drops it as late, and
       one a cycle later drops it as late. In all three cases ``CNT_LATE`` and ``CNT_GAP``
       each count one and no event is made.
   * - packet done and playout request for one path in one cycle
     - The request is applied first. If it starts the slot as a gap, the packet is late.
       A packet is played only if ``D <= r`` for the request that starts its slot.
   * - header check of one packet and done of another, one path, one cycle
     - The header check judges the record and the packets in flight as they were before
       the done (see Header check).
   * - two packets ready for their done checks at one edge
     - One is judged one edge later (see Done check). The order is free.
   * - header check of a packet while an earlier packet with the same ``SEQ`` is in flight
     - The later packet is a duplicate (see Header check).
   * - configuration write to a path carrying traffic
     - ``rx_enable`` cleared: requests accepted from ``E`` answer 0xFF, packets in flight
       are dropped without a count. ``tx_enable`` cleared: the partial payload is
       discarded. ``RX_LABEL``, ``RX_FORMAT`` and ``TX_FORMAT`` are rejected while enabled.
       ``LOPS_CFG``, ``GAINS`` and ``EMAX`` apply to requests and events processed from
       cycle ``E``: ``KP``, ``KI`` and ``EMAX`` to events in P1 and ``lops_hold`` to events in
       P2 from cycle ``E``.
   * - counter write and counter increment at one edge
     - The clear wins and the increment is lost.
   * - two events on one path in consecutive cycles
     - Both are taken. The second reads the integrator and offset written by the first.
   * - ``FNOM`` write and PI update at one edge
     - The write wins for ``F`` and ``I``. An event of the path whose frequency load falls
       at ``E + 1`` leaves ``F`` free at ``E + 1``. Later events use the new ``FNOM`` and
       ``I`` = 0.
   * - timebase invalid and event in P1 in one cycle
     - The event is dropped.
   * - LOPS set or cleared while events of the path are in P0 to P2 (ECO revision)
     - Each event follows the flag as held in its own P2 cycle (see Integrator hold).
   * - ``lops_hold`` written while events are in the pipeline (ECO revision)
     - Events in P2 from cycle ``E`` on (packet starts from ``r = E - 6``) use the new
       value. The event of ``r = E - 6`` takes the old ``KP`` and ``KI`` with it.
   * - configuration response and data packet at egress
     - The response goes after the data packets queued when it became ready and ahead of
       later ones. Packets never interleave.
   * - template write and data packet of the same path
     - The write is used by data packets whose first beat leaves after its response.

Outcomes left free
~~~~~~~~~~~~~~~~~~

In the following cases the outcome is not specified, and the testbench keeps its stimulus
out of them.

* A configuration packet whose bottom label is accepted after the previous response has
  ended but whose first beat came before that.
* A payload that starts while its path's older half is being sent, within the egress bounds
  above.
* A ``TX_SEQ`` read or write while a data packet of the path is queued or being assembled,
  and a template or ``TX_FORMAT`` write to such a path.
* A template read of a word not written since reset.
* A frame that ends inside its RTP header after its header check.
* A change of ``RX_LABEL`` or ``rx_enable`` within 8 cycles of a packet's bottom-label beat.
* A core reset during a configuration packet or while an egress packet may be in flight.
* A read of a pipelined register within four cycles of a change.
