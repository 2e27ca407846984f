-- ----------------------------------------------------------------------------
-- fill_crossing.m  Fill messages across the core/fabric crossing
-- ----------------------------------------------------------------------------

-- Sizes are cut to the smallest at which requests collide. A line is two
-- bursts of one beat, and every queue holds two entries, so every pointer
-- wraps. The fabric side may have two bursts outstanding, and the memory
-- holds two bursts of any IDs. Fetch IDs are counted modulo 2. Error beats
-- are left out, and at most two resets are made, to stay within five
-- minutes.

const
  LINES     : 2;
  BURSTS    : 2;
  BEATS     : 1;
  DEPTH     : 2;
  OUTSTAND  : 2;
  MEMORY    : 2;
  RESETS    : 2;
  IDS       : 2;

type
  line_t    : 0..LINES-1;
  ptr_t     : 0..2*DEPTH-1;
  slot_t    : 0..DEPTH-1;
  burst_t   : 0..BURSTS-1;
  beat_t    : 0..BURSTS*BEATS-1;
  count_t   : 0..OUTSTAND;
  mem_t     : 0..MEMORY-1;
  id_t      : 0..IDS-1;
  lstate_t  : enum { INVALID, PENDING, READY };

  -- stale: issued before the last core reset or clearing of the crossing,
  -- kept for the checks only
  request_t : record
    valid   : boolean;
    line    : line_t;
    stale   : boolean;
  end;

  burst_rec_t : record
    line    : line_t;
    burst   : burst_t;
    id      : id_t;
    beat    : 0..BEATS-1;
    stale   : boolean;
  end;

  data_t : record
    valid   : boolean;
    line    : line_t;
    beat    : beat_t;
    stale   : boolean;
  end;

var
  -- reset inputs, and each domain's view of them
  core_pin          : boolean;
  fabric_pin        : boolean;
  core_in_core      : boolean;
  core_in_fabric    : boolean;
  fabric_in_fabric  : boolean;
  resets_left       : 0..RESETS;

  -- crossing handshake, each flop and its copy in the other domain
  core_request      : boolean;
  core_open         : boolean;
  core_open_seen    : boolean;
  fabric_open       : boolean;
  fabric_open_seen  : boolean;
  fabric_stale      : boolean;
  fabric_stale_seen : boolean;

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
  write_valid       : boolean;
  write_last        : boolean;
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
  fetch_id          : id_t;
  issue_valid       : boolean;
  issue_line        : line_t;
  issue_burst       : burst_t;
  issue_stale       : boolean;
  ar_valid          : boolean;
  ar_burst          : burst_rec_t;
  outstanding       : count_t;
  draining          : boolean;

  -- memory: bursts accepted and not yet returned, in order within an ID
  memory_queue      : array [mem_t] of burst_rec_t;
  memory_count      : 0..MEMORY;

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

function core_run() : boolean;
begin
  return !core_in_core & !core_request & core_open & fabric_open_seen;
end;

function fabric_reset_seen() : boolean;
begin
  return fabric_in_fabric | core_in_fabric;
end;

function fabric_run() : boolean;
begin
  return !fabric_reset_seen() & !fabric_stale & fabric_open;
end;

function current_bursts() : 0..MEMORY;
var
  n : 0..MEMORY;
begin
  n := 0;
  for i : mem_t do
    if i < memory_count then
      if memory_queue[i].id = fetch_id then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function id_in_memory(id : id_t) : boolean;
begin
  for i : mem_t do
    if i < memory_count then
      if memory_queue[i].id = id then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A further reset is only of interest while the last one is still being
-- handled: the handshake is not back at rest, or old bursts are still out.
function reset_allowed() : boolean;
begin
  return resets_left > 0
         & (resets_left = RESETS
            | !(core_open & core_open_seen & fabric_open & fabric_open_seen
                & !fabric_stale & !fabric_stale_seen & !core_request & !draining)
            | current_bursts() < memory_count);
end;

procedure clear_request_mem();
begin
  for s : slot_t do
    request_mem[s].valid := false;
    undefine request_mem[s].line;
    undefine request_mem[s].stale;
  end;
end;

procedure clear_data_mem();
begin
  for s : slot_t do
    data_mem[s].valid := false;
    undefine data_mem[s].line;
    undefine data_mem[s].beat;
    undefine data_mem[s].stale;
  end;
end;

-- The core halves: pointers and their copies of the fabric pointers
procedure clear_core_halves();
begin
  request_wptr := 0;
  request_rptr_seen := 0;
  data_rptr := 0;
  data_wptr_seen := 0;
end;

-- The fabric halves
procedure clear_fabric_halves();
begin
  request_rptr := 0;
  request_wptr_seen := 0;
  data_wptr := 0;
  data_rptr_seen := 0;
end;

-- While the core halves are stopped the ring is wound back to the first
-- line not completed, and the beat count starts again.
procedure rewind_ring();
begin
  ring_sent := ring_done;
  receive_beat := 0;
  write_last := false;
end;

procedure free_entries();
begin
  if !fabric_open & !fabric_open_seen then
    clear_request_mem();
    clear_data_mem();
  end;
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

procedure pop_memory(i : mem_t);
begin
  for j : mem_t do
    if j >= i & j + 1 < memory_count then
      memory_queue[j] := memory_queue[j+1];
    end;
  end;
  undefine memory_queue[memory_count-1];
  memory_count := memory_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start state, after a reset of both domains
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  core_pin := false;
  fabric_pin := false;
  core_in_core := false;
  core_in_fabric := false;
  fabric_in_fabric := false;
  resets_left := RESETS;
  core_request := false;
  core_open := true;
  core_open_seen := true;
  fabric_open := true;
  fabric_open_seen := true;
  fabric_stale := false;
  fabric_stale_seen := false;
  for l : line_t do
    line_state[l] := INVALID;
  end;
  undefine order;
  order_count := 0;
  undefine ring;
  ring_done := 0;
  ring_sent := 0;
  ring_tail := 0;
  receive_beat := 0;
  write_valid := false;
  write_last := false;
  undefine write_line;
  clear_request_mem();
  clear_data_mem();
  clear_core_halves();
  clear_fabric_halves();
  fetch_id := 0;
  issue_valid := false;
  undefine issue_line;
  undefine issue_burst;
  undefine issue_stale;
  ar_valid := false;
  undefine ar_burst;
  outstanding := 0;
  draining := false;
  undefine memory_queue;
  memory_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Tag side
-- ----------------------------------------------------------------------------

-- Lines are requested and dropped only while the crossing runs. A line
-- requested while it is stopped waits in the ring, as if requested later.

ruleset l : line_t do
  rule "tags request a line"
    core_run() & line_state[l] = INVALID & fill(ring_tail, ring_done) < DEPTH
  ==>
  begin
    ring[ring_tail % DEPTH] := l;
    ring_tail := next(ring_tail);
    line_state[l] := PENDING;
    order[order_count] := l;
    order_count := order_count + 1;
  end;

  rule "tags replace or drop a line"
    core_run() & line_state[l] = READY
  ==>
  begin
    line_state[l] := INVALID;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core half of the crossing
-- ----------------------------------------------------------------------------

rule "core sends a request"
  core_run() & ring_sent != ring_tail
  & fill(request_wptr, request_rptr_seen) < DEPTH
==>
begin
  assert !request_mem[request_wptr % DEPTH].valid "request written over a live entry";
  request_mem[request_wptr % DEPTH].valid := true;
  request_mem[request_wptr % DEPTH].line := ring[ring_sent % DEPTH];
  request_mem[request_wptr % DEPTH].stale := false;
  request_wptr := next(request_wptr);
  ring_sent := next(ring_sent);
end;

rule "core takes a beat"
  core_run() & data_rptr != data_wptr_seen & !write_valid
==>
var
  entry : data_t;
begin
  entry := data_mem[data_rptr % DEPTH];
  assert entry.valid "beat read from an empty FIFO entry";
  assert !entry.stale "beat from before a core reset reaches the banks";
  assert ring_done != ring_tail "beat with no line in flight";
  assert entry.line = ring[ring_done % DEPTH] "beat written into the wrong line";
  assert entry.beat = receive_beat "beat out of place in its line";
  data_mem[data_rptr % DEPTH].valid := false;
  undefine data_mem[data_rptr % DEPTH].line;
  undefine data_mem[data_rptr % DEPTH].beat;
  undefine data_mem[data_rptr % DEPTH].stale;
  data_rptr := next(data_rptr);
  write_valid := true;
  write_line := entry.line;
  if receive_beat = BURSTS*BEATS-1 then
    write_last := true;
    receive_beat := 0;
    else
    write_last := false;
    receive_beat := receive_beat + 1;
  end;
end;

-- A line completes only while the crossing runs
rule "bank accepts the write"
  !core_in_core & write_valid
==>
begin
  if write_last & core_run() then
    assert line_state[write_line] = PENDING "completion for a line that is not pending";
    pop_order(write_line);
    line_state[write_line] := READY;
    undefine ring[ring_done % DEPTH];
    ring_done := next(ring_done);
  end;
  write_valid := false;
  write_last := false;
  undefine write_line;
end;

rule "core sees the read pointer"
  fabric_open_seen & request_rptr_seen != request_rptr
==>
begin
  request_rptr_seen := request_rptr;
end;

rule "core sees the write pointer"
  fabric_open_seen & data_wptr_seen != data_wptr
==>
begin
  data_wptr_seen := data_wptr;
end;

-- ----------------------------------------------------------------------------
-- Crossing handshake
-- ----------------------------------------------------------------------------

-- core_open changes only once the last change has come back as
-- fabric_open, so a close is never taken for the answer to an earlier one.
-- A core reset in the meantime is kept in core_request.
rule "core closes the crossing"
  core_open & fabric_open_seen & (core_request | fabric_stale_seen)
==>
begin
  core_open := false;
  rewind_ring();
end;

rule "core opens the crossing"
  !core_open & !fabric_open_seen & !core_in_core & !fabric_stale_seen
==>
begin
  core_open := true;
  core_request := false;
end;

rule "fabric sees core_open"
  core_open_seen != core_open
==>
begin
  core_open_seen := core_open;
end;

-- Both fabric flops load at the same edge, so the stale mark is removed
-- only when fabric_open falls with it or is already low.
rule "fabric follows core_open"
  fabric_open != core_open_seen
  | (fabric_stale & !fabric_reset_seen() & !core_open_seen)
==>
begin
  fabric_open := core_open_seen;
  if !core_open_seen & !fabric_reset_seen() then
    fabric_stale := false;
  end;
  if !fabric_open then
    clear_fabric_halves();
    free_entries();
    issue_valid := false;
    undefine issue_line;
    undefine issue_burst;
    undefine issue_stale;

    -- Bursts outstanding at a clearing are drained, whatever its cause
    draining := true;
    if ar_valid then
      ar_burst.stale := true;
    end;
    for i : mem_t do
      if i < memory_count then
        if memory_queue[i].id = fetch_id then
          memory_queue[i].stale := true;
        end;
      end;
    end;
  end;
end;

rule "core sees fabric_open"
  fabric_open_seen != fabric_open
==>
begin
  fabric_open_seen := fabric_open;
  if !fabric_open_seen then
    clear_core_halves();
    free_entries();
    rewind_ring();
  end;
end;

rule "core sees fabric_stale"
  fabric_stale_seen != fabric_stale
==>
begin
  fabric_stale_seen := fabric_stale;
end;

-- ----------------------------------------------------------------------------
-- Fabric half of the crossing
-- ----------------------------------------------------------------------------

rule "fabric takes a request"
  fabric_run() & !draining & !issue_valid
  & request_rptr != request_wptr_seen
==>
var
  entry : request_t;
begin
  entry := request_mem[request_rptr % DEPTH];
  assert entry.valid "request read from an empty FIFO entry";
  request_mem[request_rptr % DEPTH].valid := false;
  undefine request_mem[request_rptr % DEPTH].line;
  undefine request_mem[request_rptr % DEPTH].stale;
  request_rptr := next(request_rptr);
  issue_valid := true;
  issue_line := entry.line;
  issue_burst := 0;
  issue_stale := entry.stale;
end;

-- A burst counts as outstanding from the cycle its address is offered
rule "fabric raises arvalid"
  fabric_run() & !draining & issue_valid & !ar_valid
  & outstanding < OUTSTAND
==>
begin
  ar_valid := true;
  ar_burst.line := issue_line;
  ar_burst.burst := issue_burst;
  ar_burst.id := fetch_id;
  ar_burst.beat := 0;
  ar_burst.stale := issue_stale;
  outstanding := outstanding + 1;
  if issue_burst = BURSTS-1 then
    issue_valid := false;
    undefine issue_line;
    undefine issue_burst;
    undefine issue_stale;
  else
    issue_burst := issue_burst + 1;
  end;
end;

rule "memory accepts the burst"
  !fabric_in_fabric & ar_valid & memory_count < MEMORY
==>
begin
  assert current_bursts() < OUTSTAND "more bursts outstanding than allowed";
  memory_queue[memory_count] := ar_burst;
  memory_count := memory_count + 1;
  ar_valid := false;
  undefine ar_burst;
end;

-- Any burst whose ID has no older burst waiting may send its next beat
ruleset i : mem_t do
  rule "memory returns a beat"
    !fabric_in_fabric & i < memory_count
    & (core_in_fabric | draining | fill(data_wptr, data_rptr_seen) < DEPTH)
    & forall j : mem_t do
        j < i -> memory_queue[j].id != memory_queue[i].id
      end
  ==>
  var
    head : burst_rec_t;
  begin
    head := memory_queue[i];
    if head.id = fetch_id then
      if fabric_run() & !draining & !core_in_fabric then
        assert !data_mem[data_wptr % DEPTH].valid "beat written over a live entry";
        data_mem[data_wptr % DEPTH].valid := true;
        data_mem[data_wptr % DEPTH].line := head.line;
        data_mem[data_wptr % DEPTH].beat := head.burst * BEATS + head.beat;
        data_mem[data_wptr % DEPTH].stale := head.stale;
        data_wptr := next(data_wptr);
      else
        assert head.stale "live beat discarded";
      end;
      if head.beat = BEATS-1 then
        outstanding := outstanding - 1;
      end;
    end;
    if head.beat = BEATS-1 then
      pop_memory(i);
    else
      memory_queue[i].beat := head.beat + 1;
    end;
  end;
end;

rule "fabric ends the drain"
  !fabric_reset_seen() & fabric_open & draining & outstanding = 0
==>
begin
  draining := false;
end;

rule "fabric sees the write pointer"
  fabric_open & request_wptr_seen != request_wptr
==>
begin
  request_wptr_seen := request_wptr;
end;

rule "fabric sees the read pointer"
  fabric_open & data_rptr_seen != data_rptr
==>
begin
  data_rptr_seen := data_rptr;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- Each reset input reaches the two domains in separate steps. Within one
-- domain every flop sees it at the same edge, because the synchronizers
-- retime assertion as well as release.

rule "core reset asserted"
  reset_allowed() & !core_pin & !fabric_pin & !fabric_in_fabric
==>
begin
  core_pin := true;
  resets_left := resets_left - 1;
end;

rule "core reset reaches the core side"
  core_pin & !core_in_core
==>
begin
  core_in_core := true;
  core_request := true;
  for l : line_t do
    line_state[l] := INVALID;
  end;
  undefine order;
  order_count := 0;
  undefine ring;
  ring_done := 0;
  ring_sent := 0;
  ring_tail := 0;
  receive_beat := 0;
  write_valid := false;
  write_last := false;
  undefine write_line;

  -- Everything issued for the core side so far is now stale
  for s : slot_t do
    if request_mem[s].valid then
      request_mem[s].stale := true;
    end;
    if data_mem[s].valid then
      data_mem[s].stale := true;
    end;
  end;
  if issue_valid then
    issue_stale := true;
  end;
  if ar_valid then
    ar_burst.stale := true;
  end;
  for i : mem_t do
    if i < memory_count then
      memory_queue[i].stale := true;
    end;
  end;
end;

-- The fabric side keeps its count and an address already offered
rule "core reset reaches the fabric side"
  core_pin & !core_in_fabric
==>
begin
  core_in_fabric := true;
  fabric_stale := true;
  draining := true;
  if ar_valid then
    ar_burst.stale := true;
  end;
  for i : mem_t do
    if i < memory_count then
      memory_queue[i].stale := true;
    end;
  end;
  issue_valid := false;
  undefine issue_line;
  undefine issue_burst;
  undefine issue_stale;
end;

rule "core reset released"
  core_pin & core_in_core & core_in_fabric
==>
begin
  core_pin := false;
end;

rule "core release reaches the core side"
  !core_pin & core_in_core
==>
begin
  core_in_core := false;
end;

rule "core release reaches the fabric side"
  !core_pin & core_in_fabric
==>
begin
  core_in_fabric := false;
end;

-- The memory must return a dropped burst before its ID comes round again
rule "fabric reset asserted"
  reset_allowed() & !fabric_pin & !core_pin & !core_in_fabric
  & !id_in_memory((fetch_id + 1) % IDS)
==>
begin
  fabric_pin := true;
  resets_left := resets_left - 1;
end;

-- Outstanding bursts are dropped. The memory keeps them and returns them
-- later with their old ID.
rule "fabric reset reaches the fabric side"
  fabric_pin & !fabric_in_fabric
==>
begin
  fabric_in_fabric := true;
  fabric_stale := true;
  fetch_id := (fetch_id + 1) % IDS;
  issue_valid := false;
  undefine issue_line;
  undefine issue_burst;
  undefine issue_stale;
  ar_valid := false;
  undefine ar_burst;
  outstanding := 0;
  draining := false;
end;

rule "fabric reset released"
  fabric_pin & fabric_in_fabric
==>
begin
  fabric_pin := false;
end;

rule "fabric release reaches the fabric side"
  !fabric_pin & fabric_in_fabric
==>
begin
  fabric_in_fabric := false;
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
  fabric_in_fabric
  | outstanding = current_bursts() + (ar_valid ? 1 : 0);

invariant "fabric halves clear only while the core halves are stopped"
  !fabric_open -> !core_run();
