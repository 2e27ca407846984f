-- ----------------------------------------------------------------------------
-- fill_crossing.m  Fill messages across the core/fabric crossing
-- ----------------------------------------------------------------------------

-- Sizes are cut to the smallest at which requests collide. A line is two
-- bursts of two beats, and every queue holds two entries, so every pointer
-- wraps. The fabric side may have two bursts outstanding.

const
  LINES     : 2;
  BURSTS    : 2;
  BEATS     : 2;
  DEPTH     : 2;
  OUTSTAND  : 2;

type
  line_t    : 0..LINES-1;
  ptr_t     : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;
  burst_t   : 0..BURSTS-1;
  beat_t    : 0..BURSTS*BEATS-1;
  count_t   : 0..OUTSTAND;
  lstate_t  : enum { INVALID, PENDING, READY, FAILED };

  request_t : record
    valid   : boolean;
    line    : line_t;
  end;

  burst_rec_t : record
    line    : line_t;
    burst   : burst_t;
    stale   : boolean;
  end;

  data_t : record
    valid   : boolean;
    line    : line_t;
    beat    : beat_t;
    failed  : boolean;
    stale   : boolean;
  end;

var
  -- resets: own and as seen by the other domain
  core_reset        : boolean;
  fabric_reset      : boolean;
  core_in_fabric    : boolean;
  fabric_in_core    : boolean;
  resets_allowed    : boolean;

  -- tag side
  line_state        : array [line_t] of lstate_t;
  order             : array [slot_t] of line_t;
  order_count       : 0..DEPTH;

  -- core half: request ring and completion
  ring              : array [slot_t] of line_t;
  ring_done         : ptr_t;
  ring_sent         : ptr_t;
  ring_tail         : ptr_t;
  receive_beat      : beat_t;
  receive_error     : boolean;
  write_valid       : boolean;
  write_last        : boolean;
  write_error       : boolean;
  write_line        : line_t;

  -- request FIFO, core to fabric
  request_mem       : array [slot_t] of request_t;
  request_wptr      : ptr_t;
  request_rptr      : ptr_t;
  request_wptr_seen : ptr_t;
  request_rptr_seen : ptr_t;

  -- data FIFO, fabric to core
  data_mem          : array [slot_t] of data_t;
  data_wptr         : ptr_t;
  data_rptr         : ptr_t;
  data_wptr_seen    : ptr_t;
  data_rptr_seen    : ptr_t;

  -- fabric side
  issue_valid       : boolean;
  issue_line        : line_t;
  issue_burst       : burst_t;
  ar_valid          : boolean;
  ar_burst          : burst_rec_t;
  outstanding       : count_t;
  draining          : boolean;

  -- memory: bursts accepted and not yet returned
  memory_queue      : array [0..OUTSTAND-1] of burst_rec_t;
  memory_count      : count_t;
  memory_beat       : 0..BEATS-1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function fill(w : ptr_t; r : ptr_t) : 0..2*DEPTH;
begin
  return (w + 2*DEPTH - r) % (2*DEPTH);
end;

function next(p : ptr_t) : ptr_t;
begin
  return (p + 1) % (2*DEPTH);
end;

function core_active() : boolean;
begin
  return !core_reset;
end;

function core_crossing_active() : boolean;
begin
  return !core_reset & !fabric_in_core;
end;

function fabric_crossing_active() : boolean;
begin
  return !fabric_reset & !core_in_fabric;
end;

procedure clear_request_mem();
begin
  for s : slot_t do
    request_mem[s].valid := false;
    undefine request_mem[s].line;
  end;
end;

procedure clear_data_mem();
begin
  for s : slot_t do
    data_mem[s].valid := false;
    undefine data_mem[s].line;
    undefine data_mem[s].beat;
    undefine data_mem[s].failed;
    undefine data_mem[s].stale;
  end;
end;

procedure clear_core_crossing();
begin
  request_wptr := 0;
  request_rptr_seen := 0;
  data_rptr := 0;
  data_wptr_seen := 0;
  receive_beat := 0;
  receive_error := false;
  write_last := false;
end;

procedure clear_fabric_crossing();
begin
  request_rptr := 0;
  request_wptr_seen := 0;
  data_wptr := 0;
  data_rptr_seen := 0;
  issue_valid := false;
  undefine issue_line;
  undefine issue_burst;
end;

procedure pop_order(l : line_t);
begin
  assert order_count > 0 "completion with no fill requested";
  assert order[0] = l "fills complete out of request order";
  for s : slot_t do
    if s + 1 < order_count then
      order[s] := order[s+1];
    end;
  end;
  undefine order[order_count-1];
  order_count := order_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  core_reset := false;
  fabric_reset := false;
  core_in_fabric := false;
  fabric_in_core := false;
  resets_allowed := true;
  for l : line_t do
    line_state[l] := INVALID;
  end;
  undefine order;
  order_count := 0;
  undefine ring;
  ring_done := 0;
  ring_sent := 0;
  ring_tail := 0;
  write_valid := false;
  undefine write_error;
  undefine write_line;
  clear_request_mem();
  clear_data_mem();
  clear_core_crossing();
  clear_fabric_crossing();
  ar_valid := false;
  undefine ar_burst;
  outstanding := 0;
  draining := false;
  undefine memory_queue;
  memory_count := 0;
  memory_beat := 0;
end;

-- ----------------------------------------------------------------------------
-- Tag side
-- ----------------------------------------------------------------------------

ruleset l : line_t do
  rule "tags request a line"
    core_active() & line_state[l] = INVALID & fill(ring_tail, ring_done) < DEPTH
  ==>
  begin
    ring[ring_tail % DEPTH] := l;
    ring_tail := next(ring_tail);
    line_state[l] := PENDING;
    order[order_count] := l;
    order_count := order_count + 1;
  end;

  rule "tags replace or drop a line"
    core_active() & (line_state[l] = READY | line_state[l] = FAILED)
  ==>
  begin
    line_state[l] := INVALID;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core half of the crossing
-- ----------------------------------------------------------------------------

rule "core sends a request"
  core_crossing_active() & ring_sent != ring_tail
  & fill(request_wptr, request_rptr_seen) < DEPTH
==>
begin
  assert !request_mem[request_wptr % DEPTH].valid "request written over a live entry";
  request_mem[request_wptr % DEPTH].valid := true;
  request_mem[request_wptr % DEPTH].line := ring[ring_sent % DEPTH];
  request_wptr := next(request_wptr);
  ring_sent := next(ring_sent);
end;

rule "core takes a beat"
  core_crossing_active() & data_rptr != data_wptr_seen & !write_valid
==>
var
  entry : data_t;
begin
  entry := data_mem[data_rptr % DEPTH];
  assert entry.valid "beat read from an empty FIFO entry";
  assert !entry.stale "beat from before a reset reaches the banks";
  assert ring_done != ring_tail "beat with no line in flight";
  assert entry.line = ring[ring_done % DEPTH] "beat written into the wrong line";
  assert entry.beat = receive_beat "beat out of place in its line";
  data_mem[data_rptr % DEPTH].valid := false;
  undefine data_mem[data_rptr % DEPTH].line;
  undefine data_mem[data_rptr % DEPTH].beat;
  undefine data_mem[data_rptr % DEPTH].failed;
  undefine data_mem[data_rptr % DEPTH].stale;
  data_rptr := next(data_rptr);
  write_valid := true;
  write_line := entry.line;
  write_error := receive_error | entry.failed;
  if receive_beat = BURSTS*BEATS-1 then
    write_last := true;
    receive_beat := 0;
    receive_error := false;
  else
    write_last := false;
    receive_beat := receive_beat + 1;
    receive_error := receive_error | entry.failed;
  end;
end;

rule "bank accepts the write"
  core_active() & write_valid
==>
begin
  if write_last then
    assert line_state[write_line] = PENDING "completion for a line that is not pending";
    pop_order(write_line);
    if write_error then
      line_state[write_line] := FAILED;
    else
      line_state[write_line] := READY;
    end;
    ring_done := next(ring_done);
  end;
  write_valid := false;
  write_last := false;
  undefine write_line;
  undefine write_error;
end;

rule "core sees the read pointer"
  core_crossing_active() & request_rptr_seen != request_rptr
==>
begin
  request_rptr_seen := request_rptr;
end;

rule "core sees the write pointer"
  core_crossing_active() & data_wptr_seen != data_wptr
==>
begin
  data_wptr_seen := data_wptr;
end;

-- ----------------------------------------------------------------------------
-- Fabric half of the crossing
-- ----------------------------------------------------------------------------

rule "fabric takes a request"
  fabric_crossing_active() & !draining & !issue_valid
  & request_rptr != request_wptr_seen
==>
var
  entry : request_t;
begin
  entry := request_mem[request_rptr % DEPTH];
  assert entry.valid "request read from an empty FIFO entry";
  request_mem[request_rptr % DEPTH].valid := false;
  undefine request_mem[request_rptr % DEPTH].line;
  request_rptr := next(request_rptr);
  issue_valid := true;
  issue_line := entry.line;
  issue_burst := 0;
end;

rule "fabric raises arvalid"
  fabric_crossing_active() & !draining & issue_valid & !ar_valid
  & outstanding < OUTSTAND
==>
begin
  ar_valid := true;
  ar_burst.line := issue_line;
  ar_burst.burst := issue_burst;
  ar_burst.stale := false;
  if issue_burst = BURSTS-1 then
    issue_valid := false;
    undefine issue_line;
    undefine issue_burst;
  else
    issue_burst := issue_burst + 1;
  end;
end;

rule "memory accepts the burst"
  !fabric_reset & ar_valid
==>
begin
  assert outstanding < OUTSTAND "more bursts outstanding than allowed";
  memory_queue[memory_count] := ar_burst;
  memory_count := memory_count + 1;
  outstanding := outstanding + 1;
  ar_valid := false;
  undefine ar_burst;
end;

ruleset bad : boolean do
  rule "memory returns a beat"
    !fabric_reset & memory_count > 0
    & (core_in_fabric | draining | fill(data_wptr, data_rptr_seen) < DEPTH)
  ==>
  var
    head : burst_rec_t;
  begin
    head := memory_queue[0];
    if core_in_fabric | draining then
      assert head.stale "live beat discarded";
    else
      assert !data_mem[data_wptr % DEPTH].valid "beat written over a live entry";
      data_mem[data_wptr % DEPTH].valid := true;
      data_mem[data_wptr % DEPTH].line := head.line;
      data_mem[data_wptr % DEPTH].beat := head.burst * BEATS + memory_beat;
      data_mem[data_wptr % DEPTH].failed := bad;
      data_mem[data_wptr % DEPTH].stale := head.stale;
      data_wptr := next(data_wptr);
    end;
    if memory_beat = BEATS-1 then
      memory_beat := 0;
      for i : 0..OUTSTAND-2 do
        if i + 1 < memory_count then
          memory_queue[i] := memory_queue[i+1];
        end;
      end;
      undefine memory_queue[memory_count-1];
      memory_count := memory_count - 1;
      outstanding := outstanding - 1;
    else
      memory_beat := memory_beat + 1;
    end;
  end;
end;

rule "fabric ends the drain"
  fabric_crossing_active() & draining & outstanding = 0 & !ar_valid
==>
begin
  draining := false;
end;

rule "fabric sees the write pointer"
  fabric_crossing_active() & request_wptr_seen != request_wptr
==>
begin
  request_wptr_seen := request_wptr;
end;

rule "fabric sees the read pointer"
  fabric_crossing_active() & data_rptr_seen != data_rptr
==>
begin
  data_rptr_seen := data_rptr;
end;

-- ----------------------------------------------------------------------------
-- Resets, each asserted alone and released in either order
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  core_in_fabric := true;

  -- core side
  for l : line_t do
    line_state[l] := INVALID;
  end;
  undefine order;
  order_count := 0;
  undefine ring;
  ring_done := 0;
  ring_sent := 0;
  ring_tail := 0;
  write_valid := false;
  undefine write_line;
  undefine write_error;
  clear_core_crossing();

  -- fabric half keeps its count and an address already offered
  clear_fabric_crossing();
  clear_request_mem();
  clear_data_mem();
  draining := true;
  if ar_valid then
    ar_burst.stale := true;
  end;
  for i : 0..OUTSTAND-1 do
    if i < memory_count then
      memory_queue[i].stale := true;
    end;
  end;
end;

rule "core reset released in core"
  core_reset
==>
begin
  core_reset := false;
end;

rule "core reset released in fabric"
  core_in_fabric
==>
begin
  core_in_fabric := false;
end;

rule "fabric reset asserted"
  resets_allowed & !fabric_reset
==>
begin
  fabric_reset := true;
  fabric_in_core := true;

  -- fabric side and memory
  clear_fabric_crossing();
  ar_valid := false;
  undefine ar_burst;
  outstanding := 0;
  draining := false;
  undefine memory_queue;
  memory_count := 0;
  memory_beat := 0;

  -- core half replays every line not completed
  clear_core_crossing();
  clear_request_mem();
  clear_data_mem();
  ring_sent := ring_done;
end;

rule "fabric reset released in fabric"
  fabric_reset
==>
begin
  fabric_reset := false;
end;

rule "fabric reset released in core"
  fabric_in_core
==>
begin
  fabric_in_core := false;
end;

rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every pending line is in the ring"
  order_count = fill(ring_tail, ring_done);

invariant "ring entries follow the request order"
  forall s : slot_t do
    s < order_count -> ring[(ring_done + s) % DEPTH] = order[s]
  end;

invariant "outstanding count matches the memory"
  core_reset | fabric_reset
  | outstanding = memory_count;

-- Without further resets every requested line completes and the fabric
-- side returns to idle.
liveness "fills drain"
  !resets_allowed & !core_reset & !fabric_reset & !core_in_fabric
  & !fabric_in_core & order_count = 0 & outstanding = 0 & !draining
  & !write_valid;
