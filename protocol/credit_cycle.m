-- Credit engine writes, cycle by cycle

const
  -- Drop returns: 1 writes a waiting drop in an entry of its own, 0 issues it into the pipeline
  DROP_WRITE: 1;
  DROP_DEPTH: 4;
  FREED_DEPTH: 4;
  FIFO_DEPTH: 8;
  ALMOST_FULL: 6;
  CORE_TICKS: 8;
  FAB_TICKS: 9;
  FRAME: 72;
  GRANT_BOUND: 8;
  PIN_BOUND: 6;
  DROP_WAIT: 1;
  INIT_SPACING: 4;

type
  tick_t: 0..FRAME-1;
  phase_t: 0..FAB_TICKS-1;
  pointer_t: 0..2*FIFO_DEPTH-1;
  slot_t: 0..FIFO_DEPTH-1;
  drop_index_t: 0..DROP_DEPTH-1;
  drop_used_t: 0..DROP_DEPTH;
  freed_index_t: 0..FREED_DEPTH-1;
  freed_used_t: 0..FREED_DEPTH;
  age_t: 0..15;
  spacing_t: 0..2;

var
  -- Clocks: a core edge every 8 ticks and a fab edge every 9, so 9 core cycles take 8 fab cycles
  now: tick_t;
  phase: phase_t;
  core_done: boolean;
  fab_done: boolean;

  -- Inputs, a drop and a freed unit at most every second cycle each
  since_drop: spacing_t;
  since_freed: spacing_t;

  -- Engine
  initial_grants: boolean;
  init_wait: 0..INIT_SPACING-1;
  init_gap: age_t;
  drop_used: drop_used_t;
  drop_age: array[drop_index_t] of age_t;
  freed_used: freed_used_t;
  freed_count: array[freed_index_t] of 1..2;
  freed_age: array[freed_index_t] of age_t;
  capture_valid: boolean;
  capture_memory: boolean;
  capture_age: age_t;
  grant_valid: boolean;
  grant_memory: boolean;
  grant_age: age_t;
  write_valid: boolean;
  fifo_written: boolean;

  -- Credit FIFO, pointers in binary; each synchronizer stage takes the old or the new value
  write_pointer: pointer_t;
  read_pointer_sync1: pointer_t;
  read_pointer_sync2: pointer_t;
  read_pointer: pointer_t;
  write_pointer_sync1: pointer_t;
  write_pointer_sync2: pointer_t;
  entry_edges: array[slot_t] of age_t;

function used_entries(): pointer_t;
begin
  return (write_pointer + 2*FIFO_DEPTH - read_pointer_sync2) % (2*FIFO_DEPTH);
end;

function unread_entries(): pointer_t;
begin
  return (write_pointer + 2*FIFO_DEPTH - read_pointer) % (2*FIFO_DEPTH);
end;

function core_edge_due(): boolean;
begin
  return now % CORE_TICKS = 0 & !core_done;
end;

function fab_edge_due(): boolean;
begin
  return (now + phase) % FAB_TICKS = 0 & !fab_done;
end;

procedure age_step(var age: age_t);
begin
  if age < 15 then
    age := age + 1;
  end;
end;

-- Start with an empty FIFO, in the initial grants or after them

ruleset start_phase: phase_t; start_init: boolean do
  startstate "engine idle"
    now := 0;
    phase := start_phase;
    core_done := false;
    fab_done := false;
    since_drop := 2;
    since_freed := 2;
    initial_grants := start_init;
    init_wait := 0;
    init_gap := 1;
    drop_used := 0;
    for i: drop_index_t do drop_age[i] := 0; end;
    freed_used := 0;
    for i: freed_index_t do freed_count[i] := 1; freed_age[i] := 0; end;
    capture_valid := false;
    capture_memory := false;
    capture_age := 0;
    grant_valid := false;
    grant_memory := false;
    grant_age := 0;
    write_valid := false;
    fifo_written := false;
    write_pointer := 0;
    read_pointer_sync1 := 0;
    read_pointer_sync2 := 0;
    read_pointer := 0;
    write_pointer_sync1 := 0;
    write_pointer_sync2 := 0;
    for s: slot_t do entry_edges[s] := 0; end;
  end;
endruleset;

-- Core edge: the engine's cycle ends with the inputs it saw

ruleset drop_in: boolean; freed_in: boolean; merge: boolean; last_init: boolean do
  rule "core edge"
    core_edge_due() &
    (!drop_in | since_drop = 2) & (!freed_in | since_freed = 2) &
    (!merge | freed_in) & (!last_init | initial_grants)
  ==>
  var
    almost_full: boolean;
    slot_free: boolean;
    drop_slot_taken: boolean;
    issue_freed: boolean;
    issue_bypass: boolean;
    issue_drop: boolean;
    init_due: boolean;
    init_write: boolean;
    drop_write: boolean;
    pipeline_write: boolean;
    fifo_write: boolean;
    drop_pop: boolean;
    drop_kept: drop_used_t;
    freed_kept: freed_used_t;
    merged: boolean;
    next_grant_valid: boolean;
  begin
    -- Decide the cycle from the registers
    almost_full := used_entries() > ALMOST_FULL;
    slot_free := !capture_valid & !write_valid & !almost_full;
    if DROP_WRITE = 1 then
      drop_slot_taken := false;
    else
      drop_slot_taken := capture_valid & !capture_memory & !write_valid & !almost_full;
    end;
    issue_freed := (slot_free | drop_slot_taken) & freed_used > 0;
    issue_bypass := (slot_free | drop_slot_taken) & freed_in & freed_used = 0;
    issue_drop := DROP_WRITE = 0 & slot_free & freed_used = 0 & !freed_in & drop_used > 0;
    init_due := initial_grants & init_wait = INIT_SPACING - 1;
    init_write := init_due & !grant_valid & !almost_full;
    drop_write := DROP_WRITE = 1 & drop_used > 0 & !grant_valid & !init_due & !fifo_written & !almost_full;
    if DROP_WRITE = 1 then
      pipeline_write := grant_valid;
    else
      pipeline_write := grant_valid & (grant_memory | drop_used > 0);
    end;
    fifo_write := pipeline_write | init_write | drop_write;
    drop_pop := (grant_valid | init_write | drop_write) & drop_used > 0;

    -- Check the writes
    assert !(pipeline_write & init_write) "initial grant shares a cycle with the pipeline";
    if grant_valid & grant_memory then
      assert grant_age <= GRANT_BOUND "grant later than 8 cycles after the dequeue";
    end;
    if freed_used > 0 then
      assert freed_age[0] <= GRANT_BOUND - 2 "freed batch waits past its issue";
    end;
    if initial_grants then
      assert init_gap <= INIT_SPACING + 1 "initial grants too far apart";
    end;
    if fifo_write then
      assert used_entries() < FIFO_DEPTH "credit FIFO overflow";
      entry_edges[write_pointer % FIFO_DEPTH] := 0;
      write_pointer := (write_pointer + 1) % (2*FIFO_DEPTH);
    end;

    -- Drop queue
    drop_kept := drop_used - (drop_pop ? 1 : 0);
    if drop_pop then
      for i: drop_index_t do
        if i + 1 < DROP_DEPTH then
          drop_age[i] := drop_age[i + 1];
        end;
      end;
    end;
    for i: drop_index_t do
      if i < drop_kept then
        assert drop_age[i] < DROP_WAIT "drop return waits past its write slot";
        age_step(drop_age[i]);
      end;
    end;
    if drop_in then
      assert drop_kept < DROP_DEPTH "drop queue overflow";
      drop_age[drop_kept] := 0;
      drop_kept := drop_kept + 1;
    end;
    drop_used := drop_kept;
    for i: drop_index_t do
      if i >= drop_used then drop_age[i] := 0; end;
    end;

    -- Freed-unit queue, where a unit of the tail batch's VC joins that batch
    freed_kept := freed_used;
    if issue_freed then
      for i: freed_index_t do
        if i + 1 < FREED_DEPTH then
          freed_count[i] := freed_count[i + 1];
          freed_age[i] := freed_age[i + 1];
        end;
      end;
      freed_kept := freed_used - 1;
    end;
    for i: freed_index_t do
      if i < freed_kept then age_step(freed_age[i]); end;
    end;
    merged := false;
    if freed_in & !issue_bypass then
      if merge & freed_kept > 0 then
        if freed_count[freed_kept - 1] = 1 then
          freed_count[freed_kept - 1] := 2;
          merged := true;
        end;
      end;
      if !merged then
        assert freed_kept < FREED_DEPTH "freed-unit queue overflow";
        freed_count[freed_kept] := 1;
        freed_age[freed_kept] := 1;
        freed_kept := freed_kept + 1;
      end;
    end;
    freed_used := freed_kept;
    for i: freed_index_t do
      if i >= freed_used then freed_count[i] := 1; freed_age[i] := 0; end;
    end;

    -- Pipeline registers
    next_grant_valid := capture_valid & !(drop_slot_taken & (issue_freed | issue_bypass));
    write_valid := grant_valid & grant_memory;
    grant_valid := next_grant_valid;
    grant_memory := capture_memory;
    grant_age := next_grant_valid ? capture_age + 1 : 0;
    capture_valid := issue_freed | issue_bypass | issue_drop;
    capture_memory := issue_freed | issue_bypass;
    if issue_bypass then
      capture_age := 1;
    elsif issue_freed then
      capture_age := freed_age[0] + 1;
    else
      capture_age := 0;
    end;
    fifo_written := fifo_write;

    -- Initial grants
    if init_write then
      init_wait := 0;
      init_gap := 1;
      if last_init then
        initial_grants := false;
      end;
    else
      if !init_due then init_wait := init_wait + 1; end;
      age_step(init_gap);
    end;
    if !initial_grants then
      init_gap := 1;
      init_wait := 0;
    end;

    -- Inputs and the read pointer's synchronizer
    since_drop := drop_in ? 1 : (since_drop = 2 ? 2 : since_drop + 1);
    since_freed := freed_in ? 1 : (since_freed = 2 ? 2 : since_freed + 1);
    read_pointer_sync2 := read_pointer_sync1;
    read_pointer_sync1 := read_pointer;
    core_done := true;
  end;
endruleset;

-- Fab edge: the oldest entry that the synchronizer shows goes to the pins

rule "fab edge"
  fab_edge_due()
==>
begin
  for s: slot_t do
    if (s + 2*FIFO_DEPTH - read_pointer % FIFO_DEPTH) % FIFO_DEPTH < unread_entries() then
      age_step(entry_edges[s]);
    else
      entry_edges[s] := 0;
    end;
  end;
  if read_pointer != write_pointer_sync2 then
    assert entry_edges[read_pointer % FIFO_DEPTH] <= PIN_BOUND "entry reaches the pins later than 6 fab cycles";
    entry_edges[read_pointer % FIFO_DEPTH] := 0;
    read_pointer := (read_pointer + 1) % (2*FIFO_DEPTH);
  end;
  write_pointer_sync2 := write_pointer_sync1;
  write_pointer_sync1 := write_pointer;
  fab_done := true;
end;

-- Time moves to the next tick once the edges of this one are done

rule "time passes"
  !core_edge_due() & !fab_edge_due()
==>
begin
  core_done := false;
  fab_done := false;
  now := (now + 1) % FRAME;
  while !core_edge_due() & !fab_edge_due() do
    now := (now + 1) % FRAME;
  end;
end;

-- Properties

invariant "FIFO almost full"
  used_entries() <= ALMOST_FULL;

invariant "drop queue holds more than one return"
  drop_used <= 1;
