const
  SLOTS: 3;
  SEQS: 8;                 -- sequence space, a distance of HALF or more is late
  HALF: 4;
  LENGTH: 2;               -- payload bytes per slot
  FILL_LEVEL: 2;
  LOPS_SET: 2;
  LOPS_CLEAR: 1;
  PENDING: 2;              -- packets between header check and done
  AGE_MAX: 4;              -- slot ends while a packet is pending
  BAD_COPIES: false;       -- packets may also arrive with a wrong length
  BUG: 0;                  -- seeded fault, 0 for none

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..LENGTH-1;
  pending_index_t: 0..PENDING-1;
  pending_count_t: 0..PENDING;
  state_t: enum { DISABLED, ACQUIRE, FILL, PLAY };
  kind_t: enum { GOOD, BAD };

  packet_t: record
    seq: seq_t;
    kind: kind_t;
  end;

  pending_t: record
    used: boolean;
    packet: packet_t;
    slot: slot_t;
    written: boolean;
    stale: boolean;
    age: 0..AGE_MAX;
  end;

var
  -- RECORD
  state: state_t;
  exp_seq: seq_t;
  head: slot_t;
  byte_off: offset_t;
  gap: boolean;
  valid: array [slot_t] of boolean;
  gap_count: 0..LOPS_SET;
  packet_count: 0..LOPS_CLEAR;
  lops: boolean;

  -- JITTER BUFFER
  memory: array [slot_t] of packet_t;

  -- RECEIVE
  pending: array [pending_index_t] of pending_t;

-- HELPERS

function distance(seq: seq_t): seq_t;
begin
  return (seq + SEQS - exp_seq) % SEQS;
end;

function ring(d: seq_t): slot_t;
begin
  return (head + d) % SLOTS;
end;

function pending_count(): pending_count_t;
var count: pending_count_t;
begin
  count := 0;
  for k: pending_index_t do
    if pending[k].used then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A packet of this sequence number has passed its header check and is not yet done.
function in_flight(seq: seq_t): boolean;
begin
  return exists k: pending_index_t do
    pending[k].used & !pending[k].stale & pending[k].packet.seq = seq
  end;
end;

function holds(slot: slot_t; seq: seq_t): boolean;
begin
  return !isundefined(memory[slot].seq) & memory[slot].seq = seq & memory[slot].kind = GOOD;
end;

-- A slot's memory is read again only if the slot is valid or a written packet that is not
-- stale may still mark it. Any other content is dropped, so that it does not split states.
procedure forget_idle_memory();
begin
  for i: slot_t do
    if !valid[i] & !exists k: pending_index_t do
                      pending[k].used & pending[k].written & !pending[k].stale & pending[k].slot = i
                    end then
      undefine memory[i];
    end;
  end;
end;

procedure clear_record();
begin
  exp_seq := 0;
  head := 0;
  byte_off := 0;
  gap := false;
  for i: slot_t do
    valid[i] := false;
  end;
  gap_count := 0;
  packet_count := 0;
end;

procedure enter_acquire();
begin
  clear_record();
  state := ACQUIRE;
end;

procedure append(packet: packet_t; slot: slot_t);
var k: pending_index_t;
begin
  k := pending_count();
  pending[k].used := true;
  pending[k].packet := packet;
  pending[k].slot := slot;
  pending[k].written := false;
  pending[k].stale := false;
  pending[k].age := 0;
end;

procedure remove(k: pending_index_t);
begin
  for j: pending_index_t do
    if j >= k & j < PENDING - 1 then
      pending[j] := pending[j + 1];
    end;
  end;
  pending[PENDING - 1].used := false;
  undefine pending[PENDING - 1].packet;
  undefine pending[PENDING - 1].slot;
  undefine pending[PENDING - 1].written;
  undefine pending[PENDING - 1].stale;
  undefine pending[PENDING - 1].age;
end;

procedure slot_end();
begin
  valid[head] := false;
  head := (head + 1) % SLOTS;
  exp_seq := (exp_seq + 1) % SEQS;
  byte_off := 0;
  gap := false;
  for k: pending_index_t do
    if pending[k].used then
      pending[k].age := pending[k].age + 1;
    end;
  end;
end;

-- A packet must be done within a bounded number of slot ends. The hardware bounds it by the
-- done delay and the write FIFO, and the bound keeps a small sequence space free of wrap.
function may_end_slot(): boolean;
begin
  return forall k: pending_index_t do !pending[k].used | pending[k].age < AGE_MAX end;
end;

function ends_slot(): boolean;
begin
  return byte_off = LENGTH - 1;
end;

-- CONFIGURATION

rule "disable"
  state != DISABLED
==>
begin
  clear_record();
  lops := false;
  state := DISABLED;
  forget_idle_memory();
end;

rule "enable"
  state = DISABLED
==>
begin
  enter_acquire();
  forget_idle_memory();
end;

-- HEADER CHECK

-- Any sequence number can arrive at any time, which covers duplicated, reordered, lost and
-- late packets as well as a far end that restarts its numbering.
ruleset seq: seq_t; kind: kind_t do
  rule "header check"
    pending_count() < PENDING & (kind = GOOD | BAD_COPIES)
  ==>
  var packet: packet_t;
      d: seq_t;
  begin
    packet.seq := seq;
    packet.kind := kind;

    switch state
    case DISABLED:

    case ACQUIRE:
      clear_record();
      exp_seq := packet.seq;
      state := FILL;
      if BUG != 3 then
        for k: pending_index_t do
          if pending[k].used then
            pending[k].stale := true;
          end;
        end;
      end;
      append(packet, 0);

    else
      d := distance(packet.seq);
      if d >= HALF then
      elsif d >= SLOTS then
      elsif valid[ring(d)] then
      elsif d = 0 & (byte_off != 0 | gap) then
      elsif in_flight(packet.seq) & BUG != 4 then
      else
        append(packet, ring(d));
      end;
    end;
    forget_idle_memory();
  end;
end;

-- WRITES

-- Writes to one slot go through one bank FIFO, so they land in header-check order.
ruleset k: pending_index_t do
  rule "write"
    pending[k].used & !pending[k].written
    & (BUG = 2 | forall j: pending_index_t do
                   j >= k | !pending[j].used | pending[j].written | pending[j].slot != pending[k].slot
                 end)
  ==>
  var slot: slot_t;
  begin
    slot := pending[k].slot;
    if valid[slot] then
      assert memory[slot] = pending[k].packet "slot rewritten with other data while valid";
    end;
    memory[slot] := pending[k].packet;
    pending[k].written := true;
  end;
end;

-- DONE CHECK

ruleset k: pending_index_t do
  rule "done"
    pending[k].used & (pending[k].written | BUG = 1)
  ==>
  var entry: pending_t;
      d: seq_t;
  begin
    entry := pending[k];
    remove(k);

    if entry.packet.kind = BAD then
    elsif (state != FILL & state != PLAY) | entry.stale then
    else
      d := distance(entry.packet.seq);
      if d >= HALF | (d = 0 & (byte_off != 0 | gap)) then
      elsif d >= SLOTS then
        error "window drop at done";
      elsif valid[ring(d)] then
      else
        assert ring(d) = entry.slot | BUG = 3 "done marks a slot the packet did not write";
        valid[ring(d)] := true;
        if state = FILL & d >= FILL_LEVEL - 1 then
          state := PLAY;
        end;
      end;
    end;
    forget_idle_memory();
  end;
end;

-- PLAYOUT

rule "request"
  state = PLAY & (may_end_slot() | !ends_slot())
==>
begin
  if byte_off = 0 & valid[head] then
    assert holds(head, exp_seq) "packet start plays data of another packet";
    gap_count := 0;
    if packet_count < LOPS_CLEAR then
      packet_count := packet_count + 1;
    end;
    if lops & packet_count >= LOPS_CLEAR then
      lops := false;
    end;
  elsif byte_off = 0 then
    gap := true;
    packet_count := 0;
    gap_count := gap_count + 1;
  elsif !gap then
    assert valid[head] & holds(head, exp_seq) "slot changed while it is played";
  end;

  if gap_count >= LOPS_SET then
    lops := true;
    enter_acquire();
  elsif byte_off = LENGTH - 1 then
    slot_end();
  else
    byte_off := byte_off + 1;
  end;
  forget_idle_memory();
end;

-- START

startstate "reset"
begin
  state := DISABLED;
  clear_record();
  lops := false;
  undefine memory;
  for k: pending_index_t do
    pending[k].used := false;
    undefine pending[k].packet;
    undefine pending[k].slot;
    undefine pending[k].written;
    undefine pending[k].stale;
    undefine pending[k].age;
  end;
end;

-- PROPERTIES

invariant "valid only while filling or playing"
  (state = FILL | state = PLAY) | forall i: slot_t do !valid[i] end;

invariant "no valid head under a gap"
  !(gap & valid[head]);

invariant "valid slots hold their own packet"
  forall i: slot_t do
    !valid[i] | holds(i, (exp_seq + (i + SLOTS - head) % SLOTS) % SEQS)
  end;

liveness "a packet start stays reachable"
  state = PLAY & byte_off = 0 & valid[head];

liveness "loss of packets is cleared again"
  !lops;
