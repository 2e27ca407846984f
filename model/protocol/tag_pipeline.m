-- ----------------------------------------------------------------------------
-- tag_pipeline.m  Tag stage pipeline, one rule per clock cycle
-- ----------------------------------------------------------------------------

-- Two sets of two ways. Set 0 has three keys and set 1 has two, so three
-- lines compete for the ways of set 0. A block uses one line, two lines in
-- different sets, or none (a slot or shear error). Three blocks may be
-- accepted and not yet taken, and the gather may hold one block that it has
-- taken and not yet released.

const
  SETS      : 2;
  WAYS      : 2;
  KEYS0     : 3;
  KEYS1     : 1;
  CREDITS   : 3;
  HELD      : 1;
  FILLS     : 2;
  REFMAX    : CREDITS + HELD;
  KINDS     : 8;
  NOKEY     : 3;

type
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  line_t    : 0..SETS*WAYS-1;
  key_t     : 0..NOKEY;
  kind_t    : 1..KINDS;
  entry_t   : 0..1;
  seq_t     : 0..3;
  ref_t     : 0..REFMAX;
  lstate_t  : enum { INVALID, PENDING, READY, FAILED };

  block_t : record
    kind    : kind_t;
    seq     : seq_t;
    map     : array [entry_t] of line_t;
    flag    : boolean;
  end;

  stage_t : record
    valid   : boolean;
    kind    : kind_t;
    seq     : seq_t;
    entry   : entry_t;
    tags    : array [way_t] of key_t;
  end;

var
  -- tables
  tag           : array [line_t] of key_t;
  state         : array [line_t] of lstate_t;
  refs          : array [line_t] of ref_t;
  content       : array [line_t] of key_t;

  -- block counters
  credits       : 0..CREDITS;
  held          : 0..HELD;
  next_seq      : seq_t;
  take_seq      : seq_t;

  -- lookup pipeline
  job_valid     : boolean;
  job_kind      : kind_t;
  job_seq       : seq_t;
  job_entry     : entry_t;
  stage1        : stage_t;
  stage2        : stage_t;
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
  request_valid : boolean;
  request_line  : line_t;
  fills         : array [0..FILLS-1] of line_t;
  fill_count    : 0..FILLS;

  -- flush and reset
  flush_pending : boolean;
  resets_allowed : boolean;

-- ----------------------------------------------------------------------------
-- Block kinds
-- ----------------------------------------------------------------------------

function kind_length(k : kind_t) : 0..2;
begin
  if k <= 4 then
    return 1;
  elsif k <= 7 then
    return 2;
  else
    return 0;
  end;
end;

function kind_set(k : kind_t; e : entry_t) : set_t;
begin
  if k <= 3 then
    return 0;
  elsif k <= 4 then
    return 1;
  elsif e = 0 then
    return 0;
  else
    return 1;
  end;
end;

function kind_key(k : kind_t; e : entry_t) : key_t;
begin
  if k <= 3 then
    return k - 1;
  elsif k <= 4 then
    return k - 4;
  elsif e = 0 then
    return (k - 5) / KEYS1;
  else
    return (k - 5) % KEYS1;
  end;
end;

function line_of(s : set_t; w : way_t) : line_t;
begin
  return s * WAYS + w;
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

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.seq;
  undefine s.entry;
  undefine s.tags;
end;

procedure clear_all();
begin
  for l : line_t do
    tag[l] := NOKEY;
    state[l] := INVALID;
    refs[l] := 0;
    content[l] := NOKEY;
  end;
  credits := 0;
  held := 0;
  next_seq := 0;
  take_seq := 0;
  job_valid := false;
  undefine job_kind;
  undefine job_seq;
  undefine job_entry;
  clear_stage(stage1);
  clear_stage(stage2);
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
      assert l / WAYS = kind_set(b.kind, e) "line in the wrong set";
      if state[l] = FAILED then
        failed := true;
      else
        assert state[l] = READY "gather reads a line that is not filled";
        assert content[l] = kind_key(b.kind, e) "gather reads stale data";
      end;
    end;
  end;
  assert failed = b.flag "error flag differs from the failed fetches";
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_all();
  resets_allowed := true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset accept : 0..KINDS do
ruleset take : boolean do
ruleset give_back : boolean do
ruleset complete : 0..2 do
rule "cycle"
  true
==>
var
  commit        : boolean;
  hit           : boolean;
  hit_way       : way_t;
  victim_found  : boolean;
  victim        : way_t;
  s2set         : set_t;
  s2key         : key_t;
  commit_line   : line_t;
  alloc         : boolean;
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

  -- stage 2: compare, choose a victim, commit
  commit := false;
  alloc := false;
  push := false;
  request_moves := request_valid & fill_count < FILLS;
  if stage2.valid then
    if kind_length(stage2.kind) = 0 then
      commit := true;
      push := true;
      pushed.kind := stage2.kind;
      pushed.seq := stage2.seq;
      undefine pushed.map;
      pushed.flag := false;
    else
      s2set := kind_set(stage2.kind, stage2.entry);
      s2key := kind_key(stage2.kind, stage2.entry);
      hit := false;
      for w : way_t do
        if (old_state[line_of(s2set, w)] = PENDING | old_state[line_of(s2set, w)] = READY)
           & stage2.tags[w] = s2key then
          assert !hit "key held by two ways";
          hit := true;
          hit_way := w;
        end;
      end;
      if hit then
        commit := true;
        commit_line := line_of(s2set, hit_way);
      else
        victim_found := false;
        for w : way_t do
          if !victim_found & old_refs[line_of(s2set, w)] = 0
             & old_state[line_of(s2set, w)] != PENDING then
            victim_found := true;
            victim := w;
          end;
        end;
        if victim_found & (!request_valid | request_moves) then
          commit := true;
          alloc := true;
          commit_line := line_of(s2set, victim);
          for w : way_t do
            assert !((old_state[line_of(s2set, w)] = PENDING | old_state[line_of(s2set, w)] = READY)
                     & old_tag[line_of(s2set, w)] = s2key) "line fetched twice";
          end;
          assert references(commit_line) = 0 "line replaced while referenced";
        end;
      end;
      if commit then
        delta_up[commit_line] := true;
        if stage2.entry = 0 then
          building := true;
          build.kind := stage2.kind;
          build.seq := stage2.seq;
          undefine build.map;
          build.flag := false;
        end;
        build.map[stage2.entry] := commit_line;
        build_used := stage2.entry + 1;
        if stage2.entry = kind_length(stage2.kind) - 1 then
          push := true;
          pushed := build;
        end;
      end;
    end;
  end;

  -- stage 1 to stage 2, waiting one cycle behind a lookup in the same set
  move12 := false;
  if stage1.valid & (!stage2.valid | commit) then
    if kind_length(stage1.kind) = 0 then
      move12 := true;
    elsif !(stage2.valid & kind_length(stage2.kind) > 0
            & kind_set(stage2.kind, stage2.entry) = kind_set(stage1.kind, stage1.entry)) then
      move12 := true;
    end;
  end;
  if move12 then
    stage2_next := stage1;
    if kind_length(stage1.kind) > 0 then
      for w : way_t do
        stage2_next.tags[w] := old_tag[line_of(kind_set(stage1.kind, stage1.entry), w)];
      end;
    end;
  elsif commit then
    clear_stage(stage2_next);
  else
    stage2_next := stage2;
  end;

  -- job to stage 1
  move01 := job_valid & (!stage1.valid | move12);
  if move01 then
    stage1_next.valid := true;
    stage1_next.kind := job_kind;
    stage1_next.seq := job_seq;
    stage1_next.entry := job_entry;
    undefine stage1_next.tags;
  elsif move12 then
    clear_stage(stage1_next);
  else
    stage1_next := stage1;
  end;

  -- gather takes the head
  did_take := false;
  if take & head_ready() & (taken_count < HELD | kind_length(queue[0].kind) = 0) then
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

  -- flush once nothing refers to a line and no fill is outstanding
  flush_done := flush_pending & !job_valid & !stage1.valid & !stage2.valid
                & credits = 0 & held = 0 & !release_valid & !request_valid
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
    end;
  end;
  if alloc then
    tag[commit_line] := s2key;
    state[commit_line] := PENDING;
    content[commit_line] := NOKEY;
  end;
  if fill_done then
    if complete = 1 then
      state[fill_line] := READY;
      content[fill_line] := tag[fill_line];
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
    end;
    flush_pending := false;
  end;

  -- fill request buffer and fill queue
  if fill_done then
    for i : 0..FILLS-2 do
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
  if alloc then
    request_valid := true;
    request_line := commit_line;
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
    for i : 0..CREDITS-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
    credits := credits - 1;
    take_seq := (take_seq + 1) % 4;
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
  stage2 := stage2_next;
  stage1 := stage1_next;
  if move01 then
    if job_entry + 1 >= kind_length(job_kind) then
      job_valid := false;
      undefine job_kind;
      undefine job_seq;
      undefine job_entry;
    else
      job_entry := job_entry + 1;
    end;
  end;

  -- descriptor accepted
  if accept != 0 & !job_valid & credits < CREDITS & !flush_pending then
    job_valid := true;
    job_kind := accept;
    job_seq := next_seq;
    job_entry := 0;
    next_seq := (next_seq + 1) % 4;
    credits := credits + 1;
  end;

  -- ghost: blocks that refer to a failed fetch must be flagged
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
  end;
end;
end; end; end; end;

rule "flush requested"
  !flush_pending
==>
begin
  flush_pending := true;
end;

rule "core reset"
  resets_allowed
==>
begin
  clear_all();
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

invariant "reference counts are exact"
  forall l : line_t do
    refs[l] = references(l)
  end;

invariant "a pending line is referenced"
  forall l : line_t do
    state[l] = PENDING -> refs[l] > 0
  end;

liveness "every block leaves"
  !resets_allowed & credits = 0 & held = 0 & !release_valid;
