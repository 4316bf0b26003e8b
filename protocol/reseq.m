-- Resequencer pipeline

const
  SEQ_SPACE: 16;
  LATE_FROM: 8;
  WINDOW: 2;
  SLOTS: 3;
  OFFSETS: 6;
  AGE_LIMIT: 1;
  QUIET_CYCLES: 17;

type
  seq_t: 0..SEQ_SPACE-1;
  position_t: 0..WINDOW;
  record_id_t: scalarset(2);
  slot_t: scalarset(SLOTS);
  age_t: 0..AGE_LIMIT;
  order_t: 0..3;
  offset_index_t: 0..OFFSETS-1;
  fifo_count_t: 0..SLOTS;
  fifo_index_t: 0..SLOTS-1;

  state_record_t: record
    valid: boolean;
    expected: seq_t;
    held: array[position_t] of boolean;
    skip: array[position_t] of boolean;
    handle: array[position_t] of slot_t;
  end;

  beat_t: record
    valid: boolean;
    sop: boolean;
    rec: record_id_t;
    seq: seq_t;
    admitted: boolean;
    handle: slot_t;
  end;

  open_t: record
    valid: boolean;
    rec: record_id_t;
    seq: seq_t;
    admitted: boolean;
    handle: slot_t;
    copy: state_record_t;
  end;

  append_t: record
    handle: slot_t;
    reads: 0..2;
  end;

  slot_state_t: enum { FREE, STORED, RELEASED, QUEUED };

  slot_ghost_t: record
    state: slot_state_t;
    rec: record_id_t;
    seq: seq_t;
    order: order_t;
  end;

  expiry_phase_t: enum { IDLE, HOLD, READ, WRITE };

  input_t: record
    start: boolean;
    send: boolean;
    rec: record_id_t;
    index: offset_index_t;
    admitted: boolean;
    tick: boolean;
    tx_ready: boolean;
    single_unit: boolean;
    target: record_id_t;
  end;

var
  -- State memory and its read data
  memory: array[record_id_t] of state_record_t;
  read_pending: boolean;
  read_rec: record_id_t;

  -- Gap age flops
  gap_pending: array[record_id_t] of boolean;
  age: array[record_id_t] of age_t;

  -- Rx pins and the packet between SOP and EOP
  rx_ready: boolean;
  pin: beat_t;
  open: open_t;
  sending: boolean;

  -- Expiry
  expiry_phase: expiry_phase_t;
  expiry_rec: record_id_t;
  expiry_copy: state_record_t;

  -- Link manager: appends waiting for link slots, then the class queue
  appends: array[fifo_index_t] of append_t;
  append_count: fifo_count_t;
  queue: array[fifo_index_t] of slot_t;
  queue_count: fifo_count_t;

  -- Checker
  slots: array[slot_t] of slot_ghost_t;
  release_order: array[record_id_t] of order_t;
  drain_order: array[record_id_t] of order_t;

-- Sequence arithmetic

function distance(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

-- Offsets from the expected number: in order, hold, overflow by one,
-- overflow past the window, late by one
function offset(i: offset_index_t): seq_t;
begin
  return i <= WINDOW + 1 ? i : (i = WINDOW + 2 ? LATE_FROM - 1 : SEQ_SPACE - 1);
end;

-- Checker events

procedure release(h: slot_t; after_hold: boolean; expected: seq_t);
begin
  assert slots[h].state = STORED "packet released twice";
  assert slots[h].seq = expected "packet released out of sequence";
  slots[h].state := RELEASED;
  undefine slots[h].seq;
  slots[h].order := release_order[slots[h].rec];
  release_order[slots[h].rec] := (release_order[slots[h].rec] + 1) % 4;

  -- A held packet needs its head entry, and the second entry of a two-unit
  -- packet, read back to find its tail. The packet at EOP comes with its tail.
  assert append_count < SLOTS "append list overflow";
  appends[append_count].handle := h;
  appends[append_count].reads := after_hold ? 2 : 0;
  append_count := append_count + 1;
end;

procedure discard(h: slot_t);
begin
  assert slots[h].state = STORED "dropped packet not in the buffer";
  undefine slots[h];
  slots[h].state := FREE;
end;

-- Window steps

procedure finish_head(var r: state_record_t);
begin
  if r.held[0] then
    release(r.handle[0], true, r.expected);
  end;
  for k := 0 to WINDOW - 1 do
    r.held[k] := r.held[k + 1];
    r.skip[k] := r.skip[k + 1];
    if r.held[k + 1] then
      r.handle[k] := r.handle[k + 1];
    else
      undefine r.handle[k];
    end;
  end;
  r.held[WINDOW] := false;
  r.skip[WINDOW] := false;
  undefine r.handle[WINDOW];
  r.expected := (r.expected + 1) % SEQ_SPACE;
end;

procedure settle(var r: state_record_t);
begin
  while r.held[0] | r.skip[0] do
    finish_head(r);
  end;
end;

function gap_open(r: state_record_t): boolean;
begin
  return exists k: position_t do r.held[k] end;
end;

function late(r: state_record_t; seq: seq_t): boolean;
var d: seq_t;
begin
  if !r.valid then
    return false;
  end;
  d := distance(seq, r.expected);
  return d >= LATE_FROM | (d > 0 & d <= WINDOW & (r.held[d] | r.skip[d]));
end;

-- Packet at EOP

procedure place(var r: state_record_t; seq: seq_t; admitted: boolean; h: slot_t);
var d: seq_t;
begin
  -- Take the first packet after the reset sweep as in order
  if !r.valid then
    r.valid := true;
    r.expected := seq;
  end;
  d := distance(seq, r.expected);

  -- Drop a late packet or a number already held or skipped
  if late(r, seq) then
    assert !admitted "late packet holds buffer space";
    return;
  end;

  -- Declare the oldest gaps lost until the packet fits
  while d > WINDOW do
    finish_head(r);
    settle(r);
    d := distance(seq, r.expected);
  end;

  if d = 0 then
    if admitted then
      release(h, false, r.expected);
    end;
    r.skip[0] := true;
    settle(r);
  else
    r.held[d] := admitted;
    r.skip[d] := !admitted;
    if admitted then
      r.handle[d] := h;
    end;
  end;
end;

-- Gap expiry: the missing numbers up to the first held or skipped one are lost
procedure expire(var r: state_record_t);
begin
  while !(r.held[0] | r.skip[0]) do
    finish_head(r);
  end;
  settle(r);
end;

procedure update_age(id: record_id_t; before: state_record_t; after: state_record_t);
begin
  if after.expected != before.expected | (gap_open(after) & !gap_pending[id]) then
    age[id] := 0;
  end;
  gap_pending[id] := gap_open(after);
end;

function expiry_ready(id: record_id_t): boolean;
begin
  return gap_pending[id] & age[id] = AGE_LIMIT & !(open.valid & open.rec = id);
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if slots[s].state = FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

function any_free_slot(): boolean;
begin
  return exists s: slot_t do slots[s].state = FREE end;
end;

-- Sequence numbers are kept relative to each record's expected number. The
-- resequencer only uses differences, so this folds 16 copies of every state.
procedure rebase();
var shift: seq_t;
begin
  for id: record_id_t do
    shift := memory[id].expected;
    memory[id].expected := 0;
    if open.valid & open.rec = id then
      open.seq := distance(open.seq, shift);
      if !isundefined(open.copy.expected) then
        open.copy.expected := distance(open.copy.expected, shift);
      end;
    end;
    if pin.valid & pin.sop & pin.rec = id then
      pin.seq := distance(pin.seq, shift);
    end;
    if expiry_phase = WRITE & expiry_rec = id then
      expiry_copy.expected := distance(expiry_copy.expected, shift);
    end;
    for s: slot_t do
      if slots[s].state = STORED & slots[s].rec = id then
        slots[s].seq := distance(slots[s].seq, shift);
      end;
    end;
    if release_order[id] = drain_order[id] then
      release_order[id] := 0;
      drain_order[id] := 0;
    end;
  end;
end;

-- Reset

procedure clear_all();
begin
  for id: record_id_t do
    undefine memory[id];
    memory[id].valid := false;
    memory[id].expected := 0;
    for k: position_t do
      memory[id].held[k] := false;
      memory[id].skip[k] := false;
    end;
    gap_pending[id] := false;
    age[id] := 0;
    release_order[id] := 0;
    drain_order[id] := 0;
  end;
  read_pending := false;
  undefine read_rec;
  rx_ready := true;
  undefine pin;
  pin.valid := false;
  undefine open;
  open.valid := false;
  sending := false;
  expiry_phase := IDLE;
  undefine expiry_rec;
  undefine expiry_copy;
  undefine appends;
  append_count := 0;
  undefine queue;
  queue_count := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  end;
end;

startstate "reset sweep done"
  clear_all();
end;

rule "core reset"
  true
==>
begin
  clear_all();
end;

-- One core clock cycle

procedure clock(input: input_t);
var
  accesses: 0..3;
  link_busy: boolean;
  expiry_start: boolean;
  next_pin: beat_t;
  next_phase: expiry_phase_t;
  before: state_record_t;
  after: state_record_t;
  h: slot_t;
begin
  accesses := 0;
  link_busy := false;

  -- The decision sees the registers and the SOP at the rx pins, so no record
  -- that is due can be opened before the expiry reads it.
  expiry_start := expiry_phase = IDLE &
    exists id: record_id_t do
      expiry_ready(id) & !(pin.valid & pin.sop & pin.rec = id) & !(input.start & input.rec = id)
    end;

  -- Capture the SOP read data and drop a late packet from admission
  if read_pending then
    open.copy := memory[read_rec];
    read_pending := false;
    undefine read_rec;
    if open.admitted & late(open.copy, open.seq) then
      discard(open.handle);
      open.admitted := false;
      undefine open.handle;
    end;
  end;

  -- Drain one queued packet
  if input.tx_ready & queue_count > 0 then
    h := queue[0];
    assert slots[h].state = QUEUED "drained packet not queued";
    assert slots[h].order = drain_order[slots[h].rec] "packet leaves out of order";
    drain_order[slots[h].rec] := (drain_order[slots[h].rec] + 1) % 4;
    undefine slots[h];
    slots[h].state := FREE;
    for i: fifo_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    link_busy := true;
  end;

  -- Write the link entry of the last unit
  if pin.valid & !pin.sop & open.admitted then
    link_busy := true;
  end;

  -- Read the tail, then link the packet to its class queue
  if !link_busy & append_count > 0 then
    if appends[0].reads = 2 then
      -- The head entry tells whether a second unit follows
      appends[0].reads := input.single_unit ? 0 : 1;
    elsif appends[0].reads = 1 then
      appends[0].reads := 0;
    else
      h := appends[0].handle;
      assert slots[h].state = RELEASED "appended packet not released";
      slots[h].state := QUEUED;
      queue[queue_count] := h;
      queue_count := queue_count + 1;
      for i: fifo_index_t do
        if i + 1 < append_count then
          appends[i] := appends[i + 1];
        end;
      end;
      undefine appends[append_count - 1];
      append_count := append_count - 1;
    end;
  end;

  -- Advance the ages
  if input.tick then
    for id: record_id_t do
      if gap_pending[id] & age[id] < AGE_LIMIT then
        age[id] := age[id] + 1;
      end;
    end;
  end;

  -- Write the record at EOP
  if pin.valid & !pin.sop then
    assert open.valid "EOP without an open packet";
    assert memory[open.rec] = open.copy "state memory changed under an open packet";
    accesses := accesses + 1;
    before := open.copy;
    after := open.copy;
    place(after, open.seq, open.admitted, open.handle);
    memory[open.rec] := after;
    update_age(open.rec, before, after);
    undefine open;
    open.valid := false;
  end;

  -- Read the record at SOP
  if pin.valid & pin.sop then
    accesses := accesses + 1;
    read_pending := true;
    read_rec := pin.rec;
    open.valid := true;
    open.rec := pin.rec;
    open.seq := pin.seq;
    open.admitted := pin.admitted;
    if pin.admitted then
      open.handle := pin.handle;
    end;
  end;

  -- Decide, hold rx_ready low, read and write for the expiry
  next_phase := expiry_phase;
  switch expiry_phase
  case IDLE:
    if expiry_start then
      next_phase := HOLD;
    end;
  case HOLD:
    next_phase := READ;
  case READ:
    assert exists id: record_id_t do expiry_ready(id) end "expiry finds no record it may act on";
    accesses := accesses + 1;
    expiry_rec := input.target;
    expiry_copy := memory[input.target];
    next_phase := WRITE;
  case WRITE:
    assert memory[expiry_rec] = expiry_copy "state memory changed under the expiry";
    assert !(open.valid & open.rec = expiry_rec) "expiry acts on the open packet";
    accesses := accesses + 1;
    before := expiry_copy;
    after := expiry_copy;
    expire(after);
    memory[expiry_rec] := after;
    update_age(expiry_rec, before, after);
    undefine expiry_rec;
    undefine expiry_copy;
    next_phase := IDLE;
  end;
  expiry_phase := next_phase;

  assert accesses <= 1 "two state-memory accesses in one cycle";

  -- Register the beat accepted at the rx pins
  undefine next_pin;
  next_pin.valid := false;
  if input.start then
    assert rx_ready & !sending "packet starts while rx is busy";
    sending := true;
    next_pin.valid := true;
    next_pin.sop := true;
    next_pin.rec := input.rec;
    next_pin.seq := (memory[input.rec].expected + offset(input.index)) % SEQ_SPACE;
    next_pin.admitted := input.admitted;
    if input.admitted then
      -- Free slots are interchangeable, so the first one stands for all
      h := free_slot();
      next_pin.handle := h;
      slots[h].state := STORED;
      slots[h].rec := input.rec;
      slots[h].seq := next_pin.seq;
    end;
  elsif input.send then
    assert rx_ready & sending "EOP sent while rx is not ready";
    sending := false;
    next_pin.valid := true;
    next_pin.sop := false;
  end;
  pin := next_pin;

  rx_ready := !(next_phase = HOLD | next_phase = READ);
  rebase();
end;

-- Inputs that change nothing in a cycle are left out, so no step fires twice
function inputs_matter(tick: boolean; tx_ready: boolean; single_unit: boolean): boolean;
begin
  return (tick -> exists id: record_id_t do gap_pending[id] & age[id] < AGE_LIMIT end) &
         (tx_ready -> queue_count > 0) &
         (single_unit -> append_count > 0 & appends[0].reads = 2);
end;

function expiry_reads(): boolean;
begin
  return expiry_phase = READ & exists id: record_id_t do expiry_ready(id) end;
end;

ruleset send: boolean; tick: boolean; tx_ready: boolean; single_unit: boolean do
  rule "cycle"
    (send -> sending & rx_ready) & inputs_matter(tick, tx_ready, single_unit) & !expiry_reads()
  ==>
  var input: input_t;
  begin
    undefine input;
    input.start := false;
    input.send := send;
    input.tick := tick;
    input.tx_ready := tx_ready;
    input.single_unit := single_unit;
    clock(input);
  end;
endruleset;

ruleset target: record_id_t; tick: boolean; tx_ready: boolean; single_unit: boolean do
  rule "cycle, expiry reads"
    expiry_reads() & expiry_ready(target) & inputs_matter(tick, tx_ready, single_unit)
  ==>
  var input: input_t;
  begin
    undefine input;
    input.start := false;
    input.send := false;
    input.tick := tick;
    input.tx_ready := tx_ready;
    input.single_unit := single_unit;
    input.target := target;
    clock(input);
  end;
endruleset;

ruleset rec: record_id_t; index: offset_index_t; admitted: boolean;
        tick: boolean; tx_ready: boolean; single_unit: boolean do
  rule "cycle, packet starts"
    !sending & rx_ready & (admitted -> any_free_slot()) &
    inputs_matter(tick, tx_ready, single_unit)
  ==>
  var input: input_t;
  begin
    undefine input;
    input.start := true;
    input.send := false;
    input.rec := rec;
    input.index := index;
    input.admitted := admitted;
    input.tick := tick;
    input.tx_ready := tx_ready;
    input.single_unit := single_unit;
    clock(input);
  end;
endruleset;

-- Properties

function drained(): boolean;
begin
  return !sending & !pin.valid & !open.valid & append_count = 0 & queue_count = 0 &
         forall s: slot_t do slots[s].state = FREE end;
end;

-- With rx quiet, a tick every cycle, tx ready and free link slots, every
-- admitted packet must leave within QUIET_CYCLES. The run starts from a copy
-- of the current state and puts it back afterwards.
rule "quiet inputs drain every packet"
  !drained()
==>
var
  saved_memory: array[record_id_t] of state_record_t;
  saved_read_pending: boolean;
  saved_read_rec: record_id_t;
  saved_gap_pending: array[record_id_t] of boolean;
  saved_age: array[record_id_t] of age_t;
  saved_rx_ready: boolean;
  saved_pin: beat_t;
  saved_open: open_t;
  saved_sending: boolean;
  saved_expiry_phase: expiry_phase_t;
  saved_expiry_rec: record_id_t;
  saved_expiry_copy: state_record_t;
  saved_appends: array[fifo_index_t] of append_t;
  saved_append_count: fifo_count_t;
  saved_queue: array[fifo_index_t] of slot_t;
  saved_queue_count: fifo_count_t;
  saved_slots: array[slot_t] of slot_ghost_t;
  saved_release_order: array[record_id_t] of order_t;
  saved_drain_order: array[record_id_t] of order_t;
  input: input_t;
  cycles: 0..QUIET_CYCLES;
begin
  saved_memory := memory;
  saved_read_pending := read_pending;
  undefine saved_read_rec;
  if !isundefined(read_rec) then
    saved_read_rec := read_rec;
  end;
  saved_gap_pending := gap_pending;
  saved_age := age;
  saved_rx_ready := rx_ready;
  saved_pin := pin;
  saved_open := open;
  saved_sending := sending;
  saved_expiry_phase := expiry_phase;
  undefine saved_expiry_rec;
  if !isundefined(expiry_rec) then
    saved_expiry_rec := expiry_rec;
  end;
  saved_expiry_copy := expiry_copy;
  saved_appends := appends;
  saved_append_count := append_count;
  saved_queue := queue;
  saved_queue_count := queue_count;
  saved_slots := slots;
  saved_release_order := release_order;
  saved_drain_order := drain_order;

  cycles := 0;
  while !drained() do
    assert cycles < QUIET_CYCLES "packets still inside after the quiet run";
    undefine input;
    input.start := false;
    input.send := sending & rx_ready;
    input.tick := true;
    input.tx_ready := true;
    input.single_unit := false;
    if expiry_reads() then
      for id: record_id_t do
        if expiry_ready(id) then
          input.target := id;
        end;
      end;
    end;
    clock(input);
    cycles := cycles + 1;
  end;

  memory := saved_memory;
  read_pending := saved_read_pending;
  undefine read_rec;
  if !isundefined(saved_read_rec) then
    read_rec := saved_read_rec;
  end;
  gap_pending := saved_gap_pending;
  age := saved_age;
  rx_ready := saved_rx_ready;
  pin := saved_pin;
  open := saved_open;
  sending := saved_sending;
  expiry_phase := saved_expiry_phase;
  undefine expiry_rec;
  if !isundefined(saved_expiry_rec) then
    expiry_rec := saved_expiry_rec;
  end;
  expiry_copy := saved_expiry_copy;
  appends := saved_appends;
  append_count := saved_append_count;
  queue := saved_queue;
  queue_count := saved_queue_count;
  slots := saved_slots;
  release_order := saved_release_order;
  drain_order := saved_drain_order;
end;

function references(s: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if pin.valid & pin.sop & pin.admitted & pin.handle = s then
    count := count + 1;
  end;
  if open.valid & open.admitted & open.handle = s then
    count := count + 1;
  end;
  for id: record_id_t do
    for k: position_t do
      if memory[id].held[k] & memory[id].handle[k] = s then
        count := count + 1;
      end;
    end;
  end;
  for i: fifo_index_t do
    if i < append_count & appends[i].handle = s then
      count := count + 1;
    end;
    if i < queue_count & queue[i] = s then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "every packet in the buffer has exactly one owner"
  forall s: slot_t do
    slots[s].state = FREE ? references(s) = 0 : references(s) = 1
  end;
