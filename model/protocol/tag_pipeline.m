-- ----------------------------------------------------------------------------
-- tag_pipeline.m  Tag stage pipeline, one rule per clock cycle
-- ----------------------------------------------------------------------------

-- Set 0 has two ways and three keys, so three lines compete for its ways.
-- Set 1 has one way and one key, for the second line of a block. A block
-- uses one line, two lines in different sets, or none (a slot or shear
-- error). Three blocks may be accepted and not yet taken, and the gather may
-- hold one block that it has taken and not yet released. One fill may wait
-- in the request register and one in the fill unit.

-- Outside a flush, a descriptor that waits in the footprint unit cannot be
-- told apart from one offered later, so the tag stage takes blocks straight
-- from desc_. A flush request may find one block in the footprint unit,
-- which the tag stage then takes on fp_ in any later cycle with room.

const
  SETS      : 2;
  WAYS      : 2;
  KEYS0     : 3;
  CREDITS   : 3;
  HELD      : 1;
  FILLS     : 1;
  REFMAX    : CREDITS + HELD;
  KINDS     : 5;
  NOKEY     : 3;
  DRAIN_LIMIT : 40;

type
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  line_t    : 0..2;
  key_t     : 0..NOKEY;
  kind_t    : 1..KINDS;
  entry_t   : 0..1;
  seq_t     : 0..1;
  ref_t     : 0..REFMAX;
  lstate_t  : enum { INVALID, PENDING, READY, FAILED };

  block_t : record
    kind    : kind_t;
    seq     : seq_t;
    map     : array [entry_t] of line_t;
    flag    : boolean;
    early   : boolean;
  end;

  decision_t : record
    valid   : boolean;
    alloc   : boolean;
    line    : line_t;
    kind    : kind_t;
    seq     : seq_t;
    entry   : entry_t;
    flag    : boolean;
    early   : boolean;
  end;

  stage_t : record
    valid   : boolean;
    kind    : kind_t;
    seq     : seq_t;
    entry   : entry_t;
    tags    : array [way_t] of key_t;
    early   : boolean;
  end;

var
  -- tables
  tag           : array [line_t] of key_t;
  state         : array [line_t] of lstate_t;
  refs          : array [line_t] of ref_t;

  -- footprint unit
  fp_occupied   : boolean;

  -- block counters
  credits       : 0..CREDITS;
  held          : 0..HELD;
  next_seq      : seq_t;
  take_seq      : seq_t;

  -- lookup pipeline
  job_valid     : boolean;
  job_kind      : kind_t;
  job_seq       : seq_t;
  job_entry     : 0..2;
  stage1        : stage_t;
  stage2        : stage_t;
  stage3        : decision_t;
  building      : boolean;
  build         : block_t;
  build_used    : 0..2;

  -- block queue and gather
  queue         : array [0..CREDITS-1] of block_t;
  queue_count   : 0..CREDITS;
  taken         : array [0..HELD-1] of block_t;
  taken_count   : 0..HELD;
  release_valid : boolean;
  release       : block_t;
  release_entry : entry_t;

  -- fill requests
  address_valid : boolean;
  address_line  : line_t;
  request_valid : boolean;
  request_line  : line_t;
  fills         : array [0..FILLS-1] of line_t;
  fill_count    : 0..FILLS;

  -- flush and reset
  flush_pending : boolean;
  draining      : boolean;
  drain_time    : 0..DRAIN_LIMIT;

  -- ghost: accepted before the pending flush, or filled for such a block
  fp_early      : boolean;
  job_early     : boolean;
  filled_early  : array [line_t] of boolean;

-- ----------------------------------------------------------------------------
-- Block kinds
-- ----------------------------------------------------------------------------

-- Kinds 1 to 3 use key 0, 1 or 2 of set 0. Kind 4 uses the key of set 1
-- and then key 0 of set 0. Kind 5 is a block with a slot or shear error.
function kind_length(k : kind_t) : 0..2;
begin
  if k <= 3 then
    return 1;
  elsif k = 4 then
    return 2;
  else
    return 0;
  end;
end;

function kind_set(k : kind_t; e : entry_t) : set_t;
begin
  if k = 4 & e = 0 then
    return 1;
  else
    return 0;
  end;
end;

function kind_key(k : kind_t; e : entry_t) : key_t;
begin
  if k <= 3 then
    return k - 1;
  else
    return 0;
  end;
end;

-- Set 0 has two ways (lines 0 and 1) and set 1 one way (line 2).
function ways_of(s : set_t) : 1..WAYS;
begin
  if s = 0 then
    return WAYS;
  else
    return 1;
  end;
end;

-- A block with an error passes the pipeline as one entry without lookup.
function issue_count(k : kind_t) : 1..2;
begin
  if kind_length(k) = 0 then
    return 1;
  else
    return kind_length(k);
  end;
end;

function line_of(s : set_t; w : way_t) : line_t;
begin
  if s = 0 then
    return w;
  else
    return 2;
  end;
end;

function set_of(l : line_t) : set_t;
begin
  if l < WAYS then
    return 0;
  else
    return 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ghost counts of the blocks that refer to a line
-- ----------------------------------------------------------------------------

function block_uses(b : block_t; used : 0..2; l : line_t) : boolean;
begin
  for e : entry_t do
    if e < used & b.map[e] = l then
      return true;
    end;
  end;
  return false;
end;

function references(l : line_t) : 0..REFMAX+1;
var
  n : 0..REFMAX+1;
begin
  n := 0;
  if building then
    if block_uses(build, build_used, l) then
      n := n + 1;
    end;
  end;
  for i : 0..CREDITS-1 do
    if i < queue_count then
      if block_uses(queue[i], kind_length(queue[i].kind), l) then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..HELD-1 do
    if i < taken_count then
      if block_uses(taken[i], kind_length(taken[i].kind), l) then
        n := n + 1;
      end;
    end;
  end;
  if release_valid then
    for e : entry_t do
      if e >= release_entry & e < kind_length(release.kind) then
        if release.map[e] = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Ghost epoch of the blocks and lines
-- ----------------------------------------------------------------------------

-- A flush request marks every block in the unit and every line that is not
-- invalid as early. A block accepted later is not early, and a line takes
-- the mark of the block that allocates it.
procedure mark_early();
begin
  if fp_occupied then
    fp_early := true;
  end;
  if job_valid then
    job_early := true;
  end;
  if stage1.valid then
    stage1.early := true;
  end;
  if stage2.valid then
    stage2.early := true;
  end;
  if stage3.valid then
    stage3.early := true;
  end;
  if building then
    build.early := true;
  end;
  for i : 0..CREDITS-1 do
    if i < queue_count then
      queue[i].early := true;
    end;
  end;
  for i : 0..HELD-1 do
    if i < taken_count then
      taken[i].early := true;
    end;
  end;
  if release_valid then
    release.early := true;
  end;
  for l : line_t do
    filled_early[l] := state[l] != INVALID;
  end;
end;

function early_present() : boolean;
begin
  if (fp_occupied & fp_early) | (job_valid & job_early)
     | (stage1.valid & stage1.early) | (stage2.valid & stage2.early)
     | (stage3.valid & stage3.early) | (building & build.early)
     | (release_valid & release.early) then
    return true;
  end;
  for i : 0..CREDITS-1 do
    if i < queue_count then
      if queue[i].early then
        return true;
      end;
    end;
  end;
  for i : 0..HELD-1 do
    if i < taken_count then
      if taken[i].early then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.seq;
  undefine s.entry;
  undefine s.tags;
  undefine s.early;
end;

procedure clear_decision(var d : decision_t);
begin
  d.valid := false;
  d.alloc := false;
  undefine d.line;
  undefine d.kind;
  undefine d.seq;
  undefine d.entry;
  d.flag := false;
  undefine d.early;
end;

procedure clear_all();
begin
  for l : line_t do
    tag[l] := NOKEY;
    state[l] := INVALID;
    refs[l] := 0;
    filled_early[l] := false;
  end;
  fp_occupied := false;
  undefine fp_early;
  credits := 0;
  held := 0;
  next_seq := 0;
  take_seq := 0;
  job_valid := false;
  undefine job_kind;
  undefine job_seq;
  undefine job_entry;
  undefine job_early;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_decision(stage3);
  building := false;
  undefine build;
  build_used := 0;
  undefine queue;
  queue_count := 0;
  undefine taken;
  taken_count := 0;
  release_valid := false;
  undefine release;
  undefine release_entry;
  address_valid := false;
  undefine address_line;
  request_valid := false;
  undefine request_line;
  undefine fills;
  fill_count := 0;
  flush_pending := false;
end;

-- A block is ready for the gather when each of its lines is filled or
-- failed.
function head_ready() : boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  for e : entry_t do
    if e < kind_length(queue[0].kind) then
      if state[queue[0].map[e]] != READY & state[queue[0].map[e]] != FAILED then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The gather reads only lines that hold its keys, and a block is flagged
-- exactly when one of its lines failed while the block referred to it.
procedure check_block(b : block_t);
var
  failed : boolean;
  l : line_t;
begin
  failed := false;
  for e : entry_t do
    if e < kind_length(b.kind) then
      l := b.map[e];
      assert tag[l] = kind_key(b.kind, e) "line replaced under a block that uses it";
      assert set_of(l) = kind_set(b.kind, e) "line in the wrong set";
      if state[l] = FAILED then
        failed := true;
      else
        assert state[l] = READY "gather reads a line that is not filled";
      end;
    end;
  end;
  assert failed = b.flag "error flag differs from the failed fetches";
end;

-- The tag stage takes a record whenever it has room, also during a flush.
function fp_ready() : boolean;
begin
  return !job_valid & credits < CREDITS;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_all();
  draining := false;
  undefine drain_time;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure step(accept : 0..KINDS; take : boolean; give_back : boolean;
               complete : 0..2);
var
  enter         : boolean;
  decided       : boolean;
  decision      : decision_t;
  hit           : boolean;
  hit_way       : way_t;
  victim_found  : boolean;
  victim        : way_t;
  s2set         : set_t;
  s2key         : key_t;
  applied_line  : line_t;
  applied_key   : key_t;
  push          : boolean;
  pushed        : block_t;
  move12        : boolean;
  move01        : boolean;
  stage1_next   : stage_t;
  stage2_next   : stage_t;
  delta_up      : array [line_t] of boolean;
  delta_down    : array [line_t] of boolean;
  did_take      : boolean;
  take_block    : block_t;
  fill_done     : boolean;
  fill_line     : line_t;
  request_moves : boolean;
  release_done  : boolean;
  flush_done    : boolean;
  old_state     : array [line_t] of lstate_t;
  old_refs      : array [line_t] of ref_t;
  old_tag       : array [line_t] of key_t;
begin
  old_state := state;
  old_refs := refs;
  old_tag := tag;
  for l : line_t do
    delta_up[l] := false;
    delta_down[l] := false;
  end;
  request_moves := request_valid & fill_count < FILLS;
  enter := accept != 0 & fp_ready() & (fp_occupied | !flush_pending);

  -- stage 3: the decision of the last cycle is applied
  push := false;
  if stage3.valid then
    if kind_length(stage3.kind) = 0 then
      push := true;
      pushed.kind := stage3.kind;
      pushed.seq := stage3.seq;
      undefine pushed.map;
      pushed.flag := false;
      pushed.early := stage3.early;
    else
      applied_line := stage3.line;
      applied_key := kind_key(stage3.kind, stage3.entry);
      if stage3.alloc then
        assert references(applied_line) = 0 "line replaced while referenced";
        for l : line_t do
          assert l = applied_line | set_of(l) != set_of(applied_line)
                 | !((old_state[l] = PENDING | old_state[l] = READY) & old_tag[l] = applied_key)
                 "line fetched twice";
        end;
      else
        assert old_tag[applied_line] = applied_key & old_state[applied_line] != INVALID
               & !(old_state[applied_line] = FAILED & old_refs[applied_line] = 0)
               "hit applied to a line that was dropped";
        assert stage3.early | !filled_early[applied_line]
               "block accepted after a flush hits a line filled before it";
      end;
      delta_up[applied_line] := true;
      if stage3.entry = 0 then
        building := true;
        build.kind := stage3.kind;
        build.seq := stage3.seq;
        undefine build.map;
        build.flag := false;
        build.early := stage3.early;
      end;
      build.map[stage3.entry] := applied_line;
      build.flag := build.flag | stage3.flag;
      build_used := stage3.entry + 1;
      if stage3.entry = kind_length(stage3.kind) - 1 then
        push := true;
        pushed := build;
      end;
    end;
  end;

  -- stage 2: compare and choose a victim on the state of this cycle
  decided := false;
  if stage2.valid then
    decision.kind := stage2.kind;
    decision.seq := stage2.seq;
    decision.entry := stage2.entry;
    decision.flag := false;
    decision.early := stage2.early;
    decision.alloc := false;
    undefine decision.line;
    if kind_length(stage2.kind) = 0 then
      decided := true;
    else
      s2set := kind_set(stage2.kind, stage2.entry);
      s2key := kind_key(stage2.kind, stage2.entry);
      hit := false;
      for w : way_t do
        if w < ways_of(s2set)
           & (old_state[line_of(s2set, w)] = PENDING | old_state[line_of(s2set, w)] = READY)
           & stage2.tags[w] = s2key then
          assert !hit "key held by two ways";
          hit := true;
          hit_way := w;
        end;
      end;
      if hit then
        decided := true;
        decision.line := line_of(s2set, hit_way);
      else
        victim_found := false;
        for w : way_t do
          if !victim_found & w < ways_of(s2set) & old_refs[line_of(s2set, w)] = 0
             & old_state[line_of(s2set, w)] != PENDING then
            victim_found := true;
            victim := w;
          end;
        end;
        if victim_found & !(stage3.valid & stage3.alloc) & !address_valid
           & (!request_valid | request_moves) then
          decided := true;
          decision.alloc := true;
          decision.line := line_of(s2set, victim);
        end;
      end;
    end;
  end;

  -- stage 1 to stage 2. The lines of one block lie in different sets and
  -- the next block starts once this one is queued, so no two stages hold
  -- lookups in the same set.
  move12 := stage1.valid & (!stage2.valid | decided);
  if stage1.valid & stage2.valid & kind_length(stage1.kind) > 0 then
    assert kind_set(stage2.kind, stage2.entry) != kind_set(stage1.kind, stage1.entry)
      "lookups in one set in two stages";
  end;
  if move12 then
    stage2_next := stage1;
    if kind_length(stage1.kind) > 0 then
      for w : way_t do
        if w < ways_of(kind_set(stage1.kind, stage1.entry)) then
          stage2_next.tags[w] := old_tag[line_of(kind_set(stage1.kind, stage1.entry), w)];
        else
          stage2_next.tags[w] := NOKEY;
        end;
      end;
    end;
  elsif decided then
    clear_stage(stage2_next);
  else
    stage2_next := stage2;
  end;

  -- job to stage 1
  move01 := job_valid & (!stage1.valid | move12);
  if job_valid then
    move01 := move01 & job_entry < issue_count(job_kind);
  end;
  if move01 then
    stage1_next.valid := true;
    stage1_next.kind := job_kind;
    stage1_next.seq := job_seq;
    stage1_next.entry := job_entry;
    undefine stage1_next.tags;
    stage1_next.early := job_early;
  elsif move12 then
    clear_stage(stage1_next);
  else
    stage1_next := stage1;
  end;

  -- gather takes the head
  did_take := false;
  if take & head_ready() & (held < HELD | kind_length(queue[0].kind) = 0) then
    did_take := true;
    take_block := queue[0];
    assert take_block.seq = take_seq "blocks leave out of order";
    check_block(take_block);
  end;

  -- fill completion, in request order
  fill_done := false;
  if complete != 0 & fill_count > 0 then
    fill_done := true;
    fill_line := fills[0];
    assert old_state[fill_line] = PENDING "fill completion for a line that is not pending";
  end;

  -- release, one line a cycle
  release_done := false;
  if release_valid then
    delta_down[release.map[release_entry]] := true;
    if release_entry = kind_length(release.kind) - 1 then
      release_done := true;
    end;
  end;

  -- flush once the footprint unit is empty, nothing refers to a line and
  -- no fill is outstanding
  flush_done := flush_pending & !fp_occupied & !job_valid & !stage1.valid
                & !stage2.valid & !stage3.valid & credits = 0 & held = 0
                & !release_valid & !address_valid & !request_valid
                & fill_count = 0;

  -- ----- registers -----

  -- tables
  for l : line_t do
    if delta_up[l] & !delta_down[l] then
      assert refs[l] < REFMAX "reference count overflow";
      refs[l] := refs[l] + 1;
    elsif delta_down[l] & !delta_up[l] then
      assert refs[l] > 0 "reference count underflow";
      refs[l] := refs[l] - 1;
    end;
    if old_state[l] = FAILED & old_refs[l] = 0 then
      state[l] := INVALID;
      filled_early[l] := false;
    end;
  end;
  if stage3.valid & stage3.alloc then
    tag[stage3.line] := kind_key(stage3.kind, stage3.entry);
    state[stage3.line] := PENDING;
    filled_early[stage3.line] := stage3.early;
  end;
  if fill_done then
    if complete = 1 then
      state[fill_line] := READY;
    else
      state[fill_line] := FAILED;
    end;
  end;
  if flush_done then
    for l : line_t do
      assert refs[l] = 0 "flush under a referenced line";
      assert state[l] != PENDING "flush under a fill";
      state[l] := INVALID;
      tag[l] := NOKEY;
      filled_early[l] := false;
    end;
    flush_pending := false;
  end;

  -- fill request: address cycle, request register, fill queue
  if fill_done then
    for i : 0..FILLS-1 do
      if i + 1 < fill_count then
        fills[i] := fills[i+1];
      end;
    end;
    undefine fills[fill_count-1];
    fill_count := fill_count - 1;
  end;
  if request_moves then
    fills[fill_count] := request_line;
    fill_count := fill_count + 1;
    request_valid := false;
    undefine request_line;
  end;
  if address_valid then
    assert !request_valid "fill request overwritten";
    request_valid := true;
    request_line := address_line;
  end;
  address_valid := stage3.valid & stage3.alloc;
  if address_valid then
    address_line := stage3.line;
  else
    undefine address_line;
  end;

  -- release engine
  if release_valid then
    if release_done then
      release_valid := false;
      undefine release;
      undefine release_entry;
      held := held - 1;
    else
      release_entry := release_entry + 1;
    end;
  elsif give_back & taken_count > 0 then
    check_block(taken[0]);
    release_valid := true;
    release := taken[0];
    release_entry := 0;
    for i : 0..HELD-1 do
      if i + 1 < taken_count then
        taken[i] := taken[i+1];
      end;
    end;
    undefine taken[taken_count-1];
    taken_count := taken_count - 1;
  end;

  -- queue
  if did_take then
    for i : 0..CREDITS-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
    credits := credits - 1;
    take_seq := (take_seq + 1) % 2;
    if kind_length(take_block.kind) > 0 then
      taken[taken_count] := take_block;
      taken_count := taken_count + 1;
      held := held + 1;
    end;
  end;
  if push then
    assert queue_count < CREDITS "block queue overflow";
    queue[queue_count] := pushed;
    queue_count := queue_count + 1;
    building := false;
    undefine build;
    build_used := 0;
  end;

  -- pipeline registers
  if decided then
    stage3 := decision;
    stage3.valid := true;
  else
    clear_decision(stage3);
  end;
  stage2 := stage2_next;
  stage1 := stage1_next;
  if move01 then
    job_entry := job_entry + 1;
  end;
  if push then
    job_valid := false;
    undefine job_kind;
    undefine job_seq;
    undefine job_entry;
    undefine job_early;
  end;

  -- block taken, from the footprint unit while it holds one
  if enter then
    job_valid := true;
    job_kind := accept;
    job_seq := next_seq;
    job_entry := 0;
    job_early := false;
    next_seq := (next_seq + 1) % 2;
    credits := credits + 1;
    if fp_occupied then
      job_early := fp_early;
      fp_occupied := false;
      undefine fp_early;
    end;
  end;

  -- ghost: blocks that refer to a failed fetch must be flagged, including
  -- a hit decided in this cycle and applied in the next
  if fill_done & complete = 2 then
    if building then
      if block_uses(build, build_used, fill_line) then
        build.flag := true;
      end;
    end;
    for i : 0..CREDITS-1 do
      if i < queue_count then
        if block_uses(queue[i], kind_length(queue[i].kind), fill_line) then
          queue[i].flag := true;
        end;
      end;
    end;
    if stage3.valid & !stage3.alloc & kind_length(stage3.kind) > 0 then
      if stage3.line = fill_line then
        stage3.flag := true;
      end;
    end;
  end;
end;

-- Inputs of a cycle: a block taken by the tag stage (kind, or 0 for none),
-- the gather taking the head, the gather returning a block, and a fill
-- completing (0 none, 1 without error, 2 with an error beat). The block
-- comes from the footprint unit while it holds one, else from desc_. The
-- kind of a held block is chosen when it is taken, because nothing reads it
-- before then.
ruleset take : boolean do
ruleset give_back : boolean do
ruleset complete : 0..2 do
  rule "cycle"
    !draining
  ==>
  begin
    step(0, take, give_back, complete);
  end;

  ruleset accept : 1..KINDS do
    rule "cycle with a block taken"
      !draining & fp_ready() & (fp_occupied | !flush_pending)
    ==>
    begin
      step(accept, take, give_back, complete);
    end;
  end;
end; end; end;

-- ----------------------------------------------------------------------------
-- Drain: no new descriptors, the footprint unit, the gather and the fills
-- never wait. From every reachable state the unit must come back to idle
-- within a bounded number of cycles, or the checker reports a deadlock.
-- ----------------------------------------------------------------------------

function idle() : boolean;
begin
  return !fp_occupied & credits = 0 & held = 0 & !release_valid
         & fill_count = 0 & !address_valid & !request_valid & !flush_pending;
end;

rule "start drain"
  !draining
==>
begin
  draining := true;
  drain_time := 0;
end;

ruleset accept : 1..KINDS do
  rule "drain cycle"
    draining & !idle() & (accept = 1 | (fp_occupied & fp_ready()))
  ==>
  begin
    if fp_occupied & fp_ready() then
      step(accept, true, true, 1);
    else
      step(0, true, true, 1);
    end;
    assert drain_time < DRAIN_LIMIT "no progress while draining";
    drain_time := drain_time + 1;
  end;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
  undefine drain_time;
end;

ruleset hold : boolean do
  rule "flush requested"
    !draining & !flush_pending & !(hold & fp_occupied)
  ==>
  begin
    if hold then
      fp_occupied := true;
    end;
    flush_pending := true;
    mark_early();
  end;
end;

rule "core reset"
  !draining
==>
begin
  clear_all();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "reference counts are exact"
  forall l : line_t do
    refs[l] = references(l)
  end;

invariant "a pending line is referenced"
  forall l : line_t do
    state[l] = PENDING -> refs[l] > 0
  end;

-- Every block accepted on desc_ before a flush request is done with its
-- lines before that flush invalidates them.
invariant "flush ends before a block accepted ahead of it"
  early_present() -> flush_pending;
