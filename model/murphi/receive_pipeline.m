const
  SLOTS: 3;                -- one 64-bit word per slot (payload 2, slot 8 bytes)
  LENGTH: 2;
  SEQS: 8;                 -- sequence space, a distance of HALF or more is late
  HALF: 4;
  FILL_LEVEL: 2;
  LOPS_SET: 2;
  LOPS_CLEAR: 1;
  BANKS: 2;                -- slot i is in bank i mod BANKS
  FIFO_DEPTH: 4;
  PENDING: 2;              -- packets between header check and done
  SPACING: 9;              -- header checks of two frames are at least a shortest frame apart
  OFFER_DELAY: 4;          -- header check to write offer (last beat plus 3)
  DONE_DELAY: 11;          -- header check to done (last beat plus 10)
  BLOCK_MAX: 6;            -- consecutive reads of one bank for other paths
  QUIET: 6;                -- cycles without such reads after a run
  AGE_MAX: 4;              -- slot ends while a packet is pending
  HEADER_FIRST: true;      -- header check before done checks in one cycle
  BAD_LENGTH: false;       -- packets may also arrive with a wrong length
  BUG: 0;                  -- seeded fault, 0 for none

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..LENGTH-1;
  bank_t: 0..BANKS-1;
  bus_t: 0..BANKS+1;       -- BANKS: our path, BANKS+1: idle, else another path's read of that bank
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  id_t: scalarset(PENDING);
  timer_t: 0..DONE_DELAY;
  state_t: enum { ACQUIRE, FILL, PLAY };
  kind_t: enum { GOOD, BAD };
  due_t: array [id_t] of boolean;

  packet_t: record
    seq: seq_t;
    kind: kind_t;
  end;

  pending_t: record
    used: boolean;
    packet: packet_t;
    slot: slot_t;
    stale: boolean;
    timer: timer_t;
    written: boolean;
    age: 0..AGE_MAX;
  end;

  fifo_t: record
    count: fifo_count_t;
    entry: array [fifo_index_t] of id_t;
  end;

  read_t: record
    active: boolean;       -- a read of our path at the next edge
    bank: bank_t;
    slot: slot_t;
    seq: seq_t;
  end;

  record_t: record
    state: state_t;
    exp_seq: seq_t;
    head: slot_t;
    byte_off: offset_t;
    gap: boolean;
    valid: array [slot_t] of boolean;
    gap_count: 0..LOPS_SET;
    packet_count: 0..LOPS_CLEAR;
    lops: boolean;
  end;

var
  -- PER-PATH RECORD
  rec: record_t;

  -- JITTER BUFFER AND WRITE QUEUE
  memory: array [slot_t] of packet_t;
  fifo: array [bank_t] of fifo_t;

  -- RECEIVE PIPELINE
  pending: array [id_t] of pending_t;

  -- PLAYOUT PIPELINE
  request: boolean;        -- our request in the port register
  foreign: boolean;        -- another path's request in the port register
  foreign_bank: bank_t;
  read: read_t;            -- read of our path at the next edge
  foreign_read: boolean;   -- read of another path at the next edge
  foreign_read_bank: bank_t;
  run_bank: bank_t;        -- consecutive other-path requests of one bank
  run_length: 0..BLOCK_MAX;
  quiet: 0..QUIET;

-- HELPERS

function distance(r: record_t; seq: seq_t): seq_t;
begin
  return (seq + SEQS - r.exp_seq) % SEQS;
end;

function ring(r: record_t; d: seq_t): slot_t;
begin
  return (r.head + d) % SLOTS;
end;

function holds(slot: slot_t; seq: seq_t): boolean;
begin
  return !isundefined(memory[slot].seq) & memory[slot].seq = seq & memory[slot].kind = GOOD;
end;

-- A packet of this sequence number has passed its header check and is not yet done.
function in_flight(seq: seq_t): boolean;
begin
  return exists id: id_t do
    pending[id].used & !pending[id].stale & pending[id].packet.seq = seq
  end;
end;

function started(r: record_t): boolean;
begin
  return r.byte_off != 0 | r.gap;
end;

-- A slot's memory is read again only if the slot is valid, our read of the next edge uses
-- it, or a written packet that is not stale may still mark it. Any other content is
-- dropped, so that it does not split states.
procedure forget_idle_memory();
begin
  for i: slot_t do
    if !rec.valid[i] & !(read.active & read.slot = i)
       & !exists id: id_t do
            pending[id].used & pending[id].written & !pending[id].stale & pending[id].slot = i
          end then
      undefine memory[i];
    end;
  end;
end;

procedure clear_record(var r: record_t);
begin
  r.exp_seq := 0;
  r.head := 0;
  r.byte_off := 0;
  r.gap := false;
  for i: slot_t do
    r.valid[i] := false;
  end;
  r.gap_count := 0;
  r.packet_count := 0;
end;

procedure free_entry(id: id_t);
begin
  pending[id].used := false;
  undefine pending[id].packet;
  undefine pending[id].slot;
  undefine pending[id].stale;
  undefine pending[id].timer;
  undefine pending[id].written;
  undefine pending[id].age;
end;

-- A packet must be done within a bounded number of slot ends. The hardware bounds it by the
-- done delay and the write FIFO, and the bound keeps a small sequence space free of wrap.
function may_request(): boolean;
begin
  return forall id: id_t do
    !pending[id].used | pending[id].age + (request ? 1 : 0) < AGE_MAX
  end;
end;

-- PLAYOUT REQUEST

-- Applies the request registered at the previous edge and returns our read for the next edge.
procedure apply_request(var r: record_t; var next_read: read_t);
begin
  next_read.active := false;
  undefine next_read.bank;
  undefine next_read.slot;
  undefine next_read.seq;
  if r.state = PLAY then
    if r.byte_off = 0 & r.valid[r.head] then
      next_read.active := true;
      next_read.bank := r.head % BANKS;
      next_read.slot := r.head;
      next_read.seq := r.exp_seq;
      r.gap_count := 0;
      if r.packet_count < LOPS_CLEAR then
        r.packet_count := r.packet_count + 1;
      end;
      if r.lops & r.packet_count >= LOPS_CLEAR then
        r.lops := false;
      end;
    elsif r.byte_off = 0 then
      r.gap := true;
      r.packet_count := 0;
      r.gap_count := r.gap_count + 1;
    end;

    if r.gap_count >= LOPS_SET then
      r.lops := true;
      clear_record(r);
      r.state := ACQUIRE;
    elsif r.byte_off = LENGTH - 1 then
      r.valid[r.head] := false;
      r.head := (r.head + 1) % SLOTS;
      r.exp_seq := (r.exp_seq + 1) % SEQS;
      r.byte_off := 0;
      r.gap := false;
      for id: id_t do
        if pending[id].used then
          pending[id].age := pending[id].age + 1;
        end;
      end;
    else
      r.byte_off := r.byte_off + 1;
    end;
  end;
end;

-- HEADER CHECK

procedure header_check(var r: record_t; packet: packet_t);
var d: seq_t;
    slot: slot_t;
    pass: boolean;
    placed: boolean;
begin
  pass := false;
  if r.state = ACQUIRE then
    clear_record(r);
    r.exp_seq := packet.seq;
    r.state := FILL;
    for id: id_t do
      if pending[id].used then
        pending[id].stale := true;
      end;
    end;
    slot := 0;
    pass := true;
  else
    d := distance(r, packet.seq);
    if d < HALF & d < SLOTS & !r.valid[ring(r, d)] & !(d = 0 & started(r))
       & (!in_flight(packet.seq) | BUG = 3) then
      slot := ring(r, d);
      pass := true;
    end;
  end;

  if pass then
    assert exists id: id_t do !pending[id].used end "in-flight table overflow";
    placed := false;
    for id: id_t do
      if !placed & !pending[id].used then
        placed := true;
        pending[id].used := true;
        pending[id].packet := packet;
        pending[id].slot := slot;
        pending[id].stale := false;
        pending[id].timer := 0;
        pending[id].written := false;
        pending[id].age := 0;
      end;
    end;
  end;
end;

-- DONE CHECK


-- Judges a due packet against the record r and returns the slot it makes valid, if any.
procedure judge(r: record_t; id: id_t; var accept: boolean; var slot: slot_t);
var d: seq_t;
begin
  accept := false;
  undefine slot;
  if pending[id].packet.kind = GOOD & r.state != ACQUIRE & !pending[id].stale then
    d := distance(r, pending[id].packet.seq);
    if d >= HALF | (d = 0 & started(r)) then
    elsif d >= SLOTS then
      error "window drop at done";
    elsif r.valid[ring(r, d)] then
    else
      assert ring(r, d) = pending[id].slot "done marks a slot the packet did not write";
      accept := true;
      slot := ring(r, d);
    end;
  end;
end;

procedure mark(var r: record_t; slot: slot_t);
var d: seq_t;
begin
  r.valid[slot] := true;
  d := (slot + SLOTS - r.head) % SLOTS;
  if r.state = FILL & d >= FILL_LEVEL - 1 then
    r.state := PLAY;
  end;
end;

procedure done_checks(var r: record_t; due: due_t);
var accept: boolean;
    slot: slot_t;
begin
  for id: id_t do
    if due[id] then
      judge(r, id, accept, slot);
      if accept then
        mark(r, slot);
      end;
      free_entry(id);
    end;
  end;
end;

-- CLOCK EDGE

-- The frame spacing is kept by the timers of packets still in flight. A packet dropped at
-- its header check changes nothing, so the frame before it needs no timer.
function frame_allowed(): boolean;
begin
  return forall id: id_t do !pending[id].used | pending[id].timer >= SPACING - 1 end;
end;

-- Reads of other paths matter only where a write waits or is about to be offered.
function worth_blocking(b: bank_t): boolean;
begin
  return fifo[b].count > 0
         | exists id: id_t do
             pending[id].used & pending[id].timer < OFFER_DELAY & pending[id].slot % BANKS = b
           end;
end;

-- One edge. bus is the framer request of the cycle before, frame says whether the header
-- check of a frame falls on this edge, and seq and kind give that frame's header.
ruleset bus: bus_t; frame: boolean; seq: seq_t; kind: kind_t do
  rule "edge"
    (kind = GOOD | BAD_LENGTH)
    & (frame & frame_allowed() | !frame & seq = 0 & kind = GOOD)
    & (bus >= BANKS
       | quiet = 0 & worth_blocking(bus) & (run_length = 0 | run_bank = bus & run_length < BLOCK_MAX))
    & (bus != BANKS | may_request())
  ==>
  var before: record_t;
      next_read: read_t;
      blocked: array [bank_t] of boolean;
      accept: boolean;
      slot: slot_t;
      head_id: id_t;
      packet: packet_t;
      due: due_t;
      b: bank_t;
  begin
    -- PACKET TIMERS
    -- A done is due once the timer has run out and the last write was at an earlier edge.
    for id: id_t do
      if pending[id].used & pending[id].timer < DONE_DELAY then
        pending[id].timer := pending[id].timer + 1;
      end;
      due[id] := pending[id].used & pending[id].timer = DONE_DELAY & (pending[id].written | BUG = 2);
    end;

    -- SRAM EDGE
    for b: bank_t do
      blocked[b] := (read.active & read.bank = b) | (foreign_read & foreign_read_bank = b);
    end;
    if read.active then
      assert holds(read.slot, read.seq) "playout reads data of another packet";
    end;
    for b: bank_t do
      if !blocked[b] & fifo[b].count > 0 then
        head_id := fifo[b].entry[0];
        slot := pending[head_id].slot;
        if rec.valid[slot] then
          assert memory[slot] = pending[head_id].packet "slot rewritten with other data while valid";
        end;
        memory[slot] := pending[head_id].packet;
        pending[head_id].written := true;
        for i: fifo_index_t do
          if i + 1 < fifo[b].count then
            fifo[b].entry[i] := fifo[b].entry[i + 1];
          end;
        end;
        undefine fifo[b].entry[fifo[b].count - 1];
        fifo[b].count := fifo[b].count - 1;
      end;
    end;

    -- RECORD
    before := rec;
    if request then
      apply_request(rec, next_read);
    else
      next_read.active := false;
      undefine next_read.bank;
      undefine next_read.slot;
      undefine next_read.seq;
    end;
    packet.seq := seq;
    packet.kind := kind;
    if BUG = 1 then
      for id: id_t do
        if due[id] then
          judge(before, id, accept, slot);
          if accept then
            mark(rec, slot);
          end;
          free_entry(id);
        end;
      end;
      if frame then
        header_check(rec, packet);
      end;
    elsif HEADER_FIRST then
      if frame then
        header_check(rec, packet);
      end;
      done_checks(rec, due);
    else
      done_checks(rec, due);
      if frame then
        header_check(rec, packet);
      end;
    end;

    -- WRITE OFFERS
    for id: id_t do
      if pending[id].used & pending[id].timer = OFFER_DELAY then
        b := pending[id].slot % BANKS;
        assert fifo[b].count < FIFO_DEPTH "write FIFO overflow";
        fifo[b].entry[fifo[b].count] := id;
        fifo[b].count := fifo[b].count + 1;
      end;
    end;

    -- PLAYOUT PORT AND READ STAGE
    read := next_read;
    foreign_read := foreign;
    if foreign then
      foreign_read_bank := foreign_bank;
    else
      undefine foreign_read_bank;
    end;
    request := bus = BANKS;
    foreign := bus < BANKS;
    if bus < BANKS then
      run_length := run_length + 1;
      run_bank := bus;
      foreign_bank := bus;
    else
      if run_length > 0 then
        quiet := QUIET;
      elsif quiet > 0 then
        quiet := quiet - 1;
      end;
      run_length := 0;
      undefine run_bank;
      undefine foreign_bank;
    end;
    forget_idle_memory();
  end;
end;

-- START

startstate "enabled"
begin
  rec.state := ACQUIRE;
  clear_record(rec);
  rec.lops := false;
  undefine memory;
  for bank: bank_t do
    fifo[bank].count := 0;
    undefine fifo[bank].entry;
  end;
  for id: id_t do
    free_entry(id);
  end;
  request := false;
  foreign := false;
  undefine foreign_bank;
  read.active := false;
  undefine read.bank;
  undefine read.slot;
  undefine read.seq;
  foreign_read := false;
  undefine foreign_read_bank;
  undefine run_bank;
  run_length := 0;
  quiet := 0;
end;

-- PROPERTIES

invariant "no valid head under a gap"
  !(rec.gap & rec.valid[rec.head]);

invariant "valid slots hold their own packet"
  forall i: slot_t do
    !rec.valid[i] | holds(i, (rec.exp_seq + (i + SLOTS - rec.head) % SLOTS) % SEQS)
  end;
