-- Credit engine and resync messages

const
  VC_COUNT: 2;
  BUFFER_UNITS: 5;
  RESERVE: 2;
  MAX_PACKET: 2;
  ALPHA: 1;
  FABRIC_SLOTS: 3;
  QUEUE_SLOTS: 3;
  PACKET_AGE: 2;
  MESSAGE_AGE: 2;
  FLIGHT_TIME: 5;

type
  vc_t: 0..VC_COUNT-1;
  epoch_t: 0..1;
  flag_t: 0..1;
  units_t: 0..BUFFER_UNITS;
  credit_t: 0..7;
  length_t: 1..MAX_PACKET;
  slot_t: scalarset(FABRIC_SLOTS);
  queue_index_t: 0..QUEUE_SLOTS-1;
  queue_count_t: 0..QUEUE_SLOTS;
  phase_t: enum { RUN, WAIT_OPEN, WINDOW };
  kind_t: enum { GRANT, DROP_RETURN, RESYNC };

  packet_t: record
    valid: boolean;
    vc: vc_t;
    length: length_t;
    epoch: epoch_t;
    stale: boolean;
    age: 0..PACKET_AGE;
  end;

  message_t: record
    kind: kind_t;
    vc: vc_t;
    count: credit_t;
    epoch: epoch_t;
    stale: boolean;
    restart: boolean;
    age: 0..MESSAGE_AGE;
  end;

var
  -- Source card
  credits: array[vc_t] of credit_t;
  source_epoch: epoch_t;
  source_stale: boolean;

  -- Fabric towards the block
  fabric: array[slot_t] of packet_t;

  -- Buffer units per VC, epoch tag and stale flag
  stored: array[vc_t] of array[epoch_t] of array[flag_t] of units_t;

  -- Credit engine
  epoch: epoch_t;
  phase: phase_t;
  accept_old: boolean;
  timer: 0..FLIGHT_TIME;
  initial_due: array[vc_t] of boolean;
  owed: array[vc_t] of credit_t;
  outstanding: array[vc_t] of credit_t;
  recompute: array[vc_t] of boolean;
  drop_return: array[vc_t] of credit_t;

  -- Credit FIFO, then the return path to the source
  queue: array[queue_index_t] of message_t;
  queue_count: queue_count_t;
  queue_sent: queue_count_t;

  -- Epoch of the next resync, kept beside the pins
  next_epoch: epoch_t;
  pins_cleared: boolean;

-- Configuration

function lossless(v: vc_t): boolean;
begin
  return v = 0;
end;

function initial_grant(v: vc_t): credit_t;
begin
  return lossless(v) ? 2 : 3;
end;

-- Buffer counts

function vc_units(v: vc_t): units_t;
var total: 0..BUFFER_UNITS;
begin
  total := 0;
  for e: epoch_t do
    for f: flag_t do
      total := total + stored[v][e][f];
    end;
  end;
  return total;
end;

function used_units(): units_t;
var total: 0..BUFFER_UNITS;
begin
  total := 0;
  for v: vc_t do
    total := total + vc_units(v);
  end;
  return total;
end;

function free_units(): units_t;
begin
  return BUFFER_UNITS - used_units();
end;

function lossless_units(): units_t;
var total: 0..BUFFER_UNITS;
begin
  total := 0;
  for v: vc_t do
    if lossless(v) then
      total := total + vc_units(v);
    end;
  end;
  return total;
end;

function shared_free(): units_t;
var unclaimed: 0..RESERVE;
begin
  unclaimed := lossless_units() >= RESERVE ? 0 : RESERVE - lossless_units();
  return free_units() >= unclaimed ? free_units() - unclaimed : 0;
end;

function old_lossless_present(): boolean;
begin
  for v: vc_t do
    if lossless(v) then
      for f: flag_t do
        if stored[v][1 - epoch][f] > 0 then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function next_epoch_present(): boolean;
begin
  for v: vc_t do
    for f: flag_t do
      if stored[v][next_epoch][f] > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Credit FIFO

function queue_full(): boolean;
begin
  return queue_count = QUEUE_SLOTS;
end;

procedure push(kind: kind_t; v: vc_t; count: credit_t);
begin
  assert !queue_full() "credit FIFO overflow";
  undefine queue[queue_count];
  queue[queue_count].kind := kind;
  queue[queue_count].stale := false;
  queue[queue_count].age := 0;
  if kind = RESYNC then
    queue[queue_count].epoch := epoch;
    queue[queue_count].restart := false;
  else
    queue[queue_count].vc := v;
    queue[queue_count].count := count;
  end;
  queue_count := queue_count + 1;
end;

-- Reset actions

-- A reset ends a credit generation. Its credits, packets, units and messages
-- are marked stale, and only the checker reads the mark.
procedure retire_generation();
begin
  source_stale := true;
  for s: slot_t do
    if fabric[s].valid then
      fabric[s].stale := true;
    end;
  end;
  for v: vc_t do
    for e: epoch_t do
      stored[v][e][1] := stored[v][e][1] + stored[v][e][0];
      stored[v][e][0] := 0;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].stale := true;
    end;
  end;
end;

procedure reset_fifo();
begin
  for i: queue_index_t do
    if i >= queue_sent then
      undefine queue[i];
    end;
  end;
  queue_count := queue_sent;
end;

procedure reset_engine();
begin
  for v: vc_t do
    initial_due[v] := true;
    owed[v] := 0;
    outstanding[v] := 0;
    recompute[v] := false;
    drop_return[v] := 0;
  end;
end;

procedure clear_buffer();
begin
  for v: vc_t do
    for e: epoch_t do
      for f: flag_t do
        stored[v][e][f] := 0;
      end;
    end;
  end;
end;

procedure open_epoch();
begin
  epoch := next_epoch;
  phase := WINDOW;
  accept_old := true;
  timer := 0;
  push(RESYNC, 0, 0);
end;

-- Start after all three resets

startstate "power up"
  for v: vc_t do
    credits[v] := 0;
  end;
  source_epoch := 0;
  source_stale := true;
  for s: slot_t do
    undefine fabric[s];
    fabric[s].valid := false;
  end;
  clear_buffer();
  undefine queue;
  queue_count := 0;
  queue_sent := 0;
  next_epoch := 0;
  pins_cleared := true;
  reset_engine();
  open_epoch();
end;

-- Source card

ruleset v: vc_t; n: length_t; s: slot_t do
  rule "source sends a packet"
    credits[v] >= n & !fabric[s].valid & (!lossless(v) | n <= initial_grant(v))
  ==>
  begin
    credits[v] := credits[v] - n;
    fabric[s].valid := true;
    fabric[s].vc := v;
    fabric[s].length := n;
    fabric[s].epoch := source_epoch;
    fabric[s].stale := source_stale;
    fabric[s].age := 0;
  end;
endruleset;

rule "source takes a message"
  queue_sent > 0
==>
var head: message_t;
begin
  head := queue[0];
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  queue_sent := queue_sent - 1;

  if head.kind = RESYNC then
    assert head.restart | head.epoch != source_epoch "resync repeats the source epoch";
    for v: vc_t do
      credits[v] := 0;
    end;
    source_epoch := head.epoch;
    source_stale := head.stale;
  else
    assert head.stale = source_stale "grant crosses a resync";
    assert credits[head.vc] + head.count <= initial_grant(head.vc) "source holds more than its initial grant";
    credits[head.vc] := credits[head.vc] + head.count;
  end;
end;

-- Block receives a packet

ruleset s: slot_t do
  rule "block receives a packet"
    fabric[s].valid
  ==>
  var p: packet_t; tag: epoch_t; room: units_t;
  begin
    p := fabric[s];
    undefine fabric[s];
    fabric[s].valid := false;

    if phase = RUN & !accept_old then
      assert !p.stale "packet of a closed epoch arrives after the resync window";
    end;
    tag := accept_old ? 1 - epoch : p.epoch;

    if lossless(p.vc) then
      assert p.length <= free_units() "lossless packet finds no room";
      stored[p.vc][tag][p.stale ? 1 : 0] := stored[p.vc][tag][p.stale ? 1 : 0] + p.length;
    else
      room := shared_free();
      if vc_units(p.vc) < ALPHA * room & p.length <= room then
        stored[p.vc][tag][p.stale ? 1 : 0] := stored[p.vc][tag][p.stale ? 1 : 0] + p.length;
      elsif tag = epoch & phase = RUN then
        assert !p.stale "old packet returns credits on the drop lane";
        drop_return[p.vc] := drop_return[p.vc] + p.length;
      end;
    end;
  end;
endruleset;

-- Drain frees a unit

ruleset v: vc_t; e: epoch_t; f: flag_t do
  rule "drain frees a unit"
    stored[v][e][f] > 0
  ==>
  begin
    stored[v][e][f] := stored[v][e][f] - 1;
    if e = epoch & phase = RUN then
      assert f = 0 "old unit creates credits";
      assert !initial_due[v] "credits freed before the initial grant";
      owed[v] := owed[v] + 1;
      outstanding[v] := outstanding[v] - 1;
      recompute[v] := true;
    end;
  end;
endruleset;

-- Credit engine

ruleset v: vc_t do
  rule "engine grants freed credits"
    recompute[v] & !queue_full()
  ==>
  var grant: credit_t; floor: credit_t;
  begin
    if lossless(v) then
      grant := owed[v];
    else
      grant := (owed[v] * free_units()) / BUFFER_UNITS;
      if outstanding[v] < MAX_PACKET then
        floor := MAX_PACKET - outstanding[v];
        if floor > owed[v] then
          floor := owed[v];
        end;
        if grant < floor then
          grant := floor;
        end;
      end;
    end;
    if grant > 0 then
      push(GRANT, v, grant);
      owed[v] := owed[v] - grant;
      outstanding[v] := outstanding[v] + grant;
    end;
    recompute[v] := false;
  end;

  rule "engine returns dropped credits"
    drop_return[v] > 0 & !queue_full()
  ==>
  begin
    push(DROP_RETURN, v, drop_return[v]);
    drop_return[v] := 0;
  end;

  rule "engine sends the initial grant"
    phase = RUN & initial_due[v] & !queue_full()
  ==>
  begin
    push(GRANT, v, initial_grant(v));
    outstanding[v] := initial_grant(v);
    owed[v] := 0;
    initial_due[v] := false;
  end;
endruleset;

rule "engine opens the deferred epoch"
  phase = WAIT_OPEN & !next_epoch_present() & !queue_full()
==>
begin
  open_epoch();
end;

rule "engine closes the resync window"
  phase = WINDOW & timer = FLIGHT_TIME & !old_lossless_present()
==>
begin
  phase := RUN;
  accept_old := false;
end;

-- FIFO to pins

-- The register beside the pins takes the complement of every resync that
-- leaves the FIFO. Only the checker reads the restart mark, which the first
-- resync after the three resets together carries.
rule "FIFO sends an entry"
  queue_sent < queue_count
==>
begin
  if queue[queue_sent].kind = RESYNC then
    next_epoch := 1 - queue[queue_sent].epoch;
    queue[queue_sent].restart := pins_cleared;
    pins_cleared := false;
  end;
  queue_sent := queue_sent + 1;
end;

-- Time

-- A tick is one step of time. A packet reaches the block within PACKET_AGE
-- ticks and a message reaches the source within MESSAGE_AGE ticks of its FIFO
-- write, so time waits while the oldest item is due.
function deadline_reached(): boolean;
begin
  for s: slot_t do
    if fabric[s].valid & fabric[s].age = PACKET_AGE then
      return true;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count & queue[i].age = MESSAGE_AGE then
      return true;
    end;
  end;
  return false;
end;

function time_matters(): boolean;
begin
  for s: slot_t do
    if fabric[s].valid then
      return true;
    end;
  end;
  return queue_count > 0 | (phase = WINDOW & timer < FLIGHT_TIME);
end;

rule "time passes"
  !deadline_reached() & time_matters()
==>
begin
  for s: slot_t do
    if fabric[s].valid then
      fabric[s].age := fabric[s].age + 1;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].age := queue[i].age + 1;
    end;
  end;
  if phase = WINDOW & timer < FLIGHT_TIME then
    timer := timer + 1;
  end;
end;

-- Resets

-- Each reset needs one free FIFO slot for its resync. A reset and its memory
-- initialisation outlast the return path, so no real sequence is cut.
rule "core reset"
  queue_sent < QUEUE_SLOTS
==>
begin
  retire_generation();
  clear_buffer();
  reset_fifo();
  reset_engine();
  open_epoch();
end;

rule "fab reset"
  queue_sent < QUEUE_SLOTS
==>
begin
  retire_generation();
  reset_fifo();
  reset_engine();
  if next_epoch_present() then
    phase := WAIT_OPEN;
  else
    open_epoch();
  end;
end;

rule "core, cfg and fab reset together"
  queue_sent < QUEUE_SLOTS
==>
begin
  retire_generation();
  clear_buffer();
  reset_fifo();
  reset_engine();
  next_epoch := 0;
  pins_cleared := true;
  open_epoch();
end;

-- Properties

function generation_credits(v: vc_t): 0..31;
var total: 0..31;
begin
  total := owed[v] + drop_return[v] + stored[v][0][0] + stored[v][1][0];
  if !source_stale then
    total := total + credits[v];
  end;
  if initial_due[v] then
    total := total + initial_grant(v);
  end;
  for s: slot_t do
    if fabric[s].valid & !fabric[s].stale & fabric[s].vc = v then
      total := total + fabric[s].length;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count & queue[i].kind != RESYNC & !queue[i].stale & queue[i].vc = v then
      total := total + queue[i].count;
    end;
  end;
  return total;
end;

invariant "credits conserved within an epoch"
  forall v: vc_t do
    generation_credits(v) = initial_grant(v)
  end;

invariant "source has the resync once the window closes"
  phase = RUN -> !source_stale;

function vc_idle(v: vc_t): boolean;
begin
  if recompute[v] | drop_return[v] > 0 | initial_due[v] | vc_units(v) > 0 then
    return false;
  end;
  for s: slot_t do
    if fabric[s].valid & fabric[s].vc = v then
      return false;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count & queue[i].kind != RESYNC & queue[i].vc = v then
      return false;
    end;
  end;
  return true;
end;

invariant "idle lossy VC keeps a largest packet of credits"
  forall v: vc_t do
    (!lossless(v) & phase = RUN & vc_idle(v) & owed[v] > 0) -> credits[v] >= MAX_PACKET
  end;

liveness "traffic drains and every VC can send again"
  phase = RUN & queue_count = 0 &
  forall v: vc_t do
    vc_idle(v) & (lossless(v) ? credits[v] = initial_grant(v) : credits[v] >= MAX_PACKET)
  end;
