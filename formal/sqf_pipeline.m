-- =====================================================================
-- sqf_pipeline.m   Range check pipeline, cycles 2 to 5
-- =====================================================================

const
  LOCKS         : 2;
  HELD_ENTRIES  : 2;
  WAITING_PAIRS : 2;
  TAGS          : 6;
  LBAS          : 2;

  -- Rule switches as designed. The run script flips one at a time.
  GRANT_BYPASS     : 1;
  PAIR_WAKE_STICKY : 1;
  STRONG_EXCLUSION : 0;

type
  lba_t    : 0..LBAS-1;
  lock_t   : 0..LOCKS-1;
  held_t   : 0..HELD_ENTRIES-1;
  wait_t   : 0..WAITING_PAIRS-1;
  queue_t  : 0..TAGS-1;
  count_t  : 0..TAGS;

  input_t  : enum { NO_INPUT, INPUT_PLAIN, INPUT_PAIR };
  half_t   : enum { PLAIN, FIRST, SECOND };
  pick_t   : enum { HELD_FIRST, PAIR_FIRST };

  range_t : record
    start : lba_t;
    stop  : lba_t;
  end;

  stage_t : record
    valid : boolean;
    pair  : boolean;
    range : range_t;
    hit   : array [lock_t] of boolean;
  end;

  lock_entry_t : record
    valid       : boolean;
    range       : range_t;
    first_done  : boolean;
    second_done : boolean;
  end;

  held_entry_t : record
    valid : boolean;
    range : range_t;
    lock  : lock_t;
  end;

  wait_entry_t : record
    valid : boolean;
    range : range_t;
    wake  : boolean;
  end;

  command_t : record
    half  : half_t;
    range : range_t;
    lock  : lock_t;
  end;

var
  c2            : stage_t;
  c3            : stage_t;
  c4            : stage_t;
  locks         : array [lock_t] of lock_entry_t;
  held          : array [held_t] of held_entry_t;
  waiting       : array [wait_t] of wait_entry_t;
  release_event : boolean;
  ready         : array [queue_t] of command_t;
  ready_count   : count_t;
  backend       : array [queue_t] of command_t;
  backend_count : count_t;

-- =====================================================================
-- Helpers
-- =====================================================================

function overlap(a : range_t; b : range_t) : boolean;
begin
  return a.start <= b.stop & b.start <= a.stop;
end;

function stage_size(s : stage_t) : 0..2;
begin
  if !s.valid then return 0; endif;
  if s.pair then return 2; endif;
  return 1;
end;

function commands() : 0..3 * TAGS;
var n : 0..3 * TAGS;
begin
  n := stage_size(c2) + stage_size(c3) + stage_size(c4) + ready_count + backend_count;
  for h : held_t do
    if held[h].valid then n := n + 1; endif;
  end;
  for w : wait_t do
    if waiting[w].valid then n := n + 2; endif;
  end;
  return n;
end;

function free_held() : 0..HELD_ENTRIES;
var n : 0..HELD_ENTRIES;
begin
  n := 0;
  for h : held_t do
    if !held[h].valid then n := n + 1; endif;
  end;
  return n;
end;

function free_waiting() : 0..WAITING_PAIRS;
var n : 0..WAITING_PAIRS;
begin
  n := 0;
  for w : wait_t do
    if !waiting[w].valid then n := n + 1; endif;
  end;
  return n;
end;

function in_pipe(pair : boolean) : 0..3;
var n : 0..3;
begin
  n := 0;
  if c2.valid & c2.pair = pair then n := n + 1; endif;
  if c3.valid & c3.pair = pair then n := n + 1; endif;
  if c4.valid & c4.pair = pair then n := n + 1; endif;
  return n;
end;

function drained() : boolean;
begin
  return !c2.valid & !c3.valid & !c4.valid & ready_count = 0 & backend_count = 0
       & (forall h : held_t do !held[h].valid end)
       & (forall w : wait_t do !waiting[w].valid end)
       & (forall l : lock_t do !locks[l].valid end);
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure push_ready(half : half_t; range : range_t; lock : lock_t);
begin
  assert ready_count < TAGS "ready queue overflow";
  ready[ready_count].half := half;
  ready[ready_count].range := range;
  if half != PLAIN then ready[ready_count].lock := lock; endif;
  ready_count := ready_count + 1;
end;

-- =====================================================================
-- Start
-- =====================================================================

startstate "reset"
begin
  clear_stage(c2);
  clear_stage(c3);
  clear_stage(c4);
  for l : lock_t do
    undefine locks[l];
    locks[l].valid := false;
  end;
  for h : held_t do
    undefine held[h];
    held[h].valid := false;
  end;
  for w : wait_t do
    undefine waiting[w];
    waiting[w].valid := false;
  end;
  release_event := false;
  undefine ready;
  ready_count := 0;
  undefine backend;
  backend_count := 0;
end;

-- =====================================================================
-- One core clock cycle
-- =====================================================================

-- Every register is updated from the values at the start of the cycle.
-- The inputs are a new SQE at cycle 2 (a second half stands for its
-- pair), one retire from the back end and the re-entry priority.
ruleset input : input_t; start : lba_t; stop : lba_t;
        retire : 0..TAGS; pick : pick_t do
  rule "clock"
    (input = NO_INPUT -> (start = 0 & stop = 0))
    & start <= stop
    & (retire = TAGS | retire < backend_count)
    & (input = NO_INPUT
       | (commands() + (input = INPUT_PAIR ? 2 : 1) <= TAGS
          & (input = INPUT_PLAIN -> free_held() > in_pipe(false))
          & (input = INPUT_PAIR -> free_waiting() > in_pipe(true))))
  ==>
  var
    next_locks   : array [lock_t] of lock_entry_t;
    next_held    : array [held_t] of held_entry_t;
    next_waiting : array [wait_t] of wait_entry_t;
    next_c2      : stage_t;
    next_c3      : stage_t;
    next_c4      : stage_t;
    fell         : boolean;
    granting     : boolean;
    grant        : lock_t;
    blocked      : boolean;
    first_block  : lock_t;
    placed       : boolean;
    reentered    : boolean;
    retired      : command_t;
    new_range    : range_t;
  begin
    next_locks := locks;
    next_held := held;
    next_waiting := waiting;
    clear_stage(next_c2);
    clear_stage(next_c3);
    clear_stage(next_c4);
    fell := false;
    granting := false;
    undefine grant;
    undefine first_block;

    -- retire and lock release
    if retire < backend_count then
      retired := backend[retire];
      for i : queue_t do
        if i >= retire & i + 1 < backend_count then backend[i] := backend[i + 1]; endif;
      end;
      backend_count := backend_count - 1;
      undefine backend[backend_count];
      if retired.half = FIRST then next_locks[retired.lock].first_done := true; endif;
      if retired.half = SECOND then next_locks[retired.lock].second_done := true; endif;
      if retired.half != PLAIN then
        if next_locks[retired.lock].first_done & next_locks[retired.lock].second_done then
          undefine next_locks[retired.lock];
          next_locks[retired.lock].valid := false;
          fell := true;
        endif;
      endif;
    endif;

    -- sticky wake for waiting pairs
    for w : wait_t do
      if waiting[w].valid & release_event then next_waiting[w].wake := true; endif;
    end;

    -- cycle 4: OR of compare results masked by the current valid bits
    if c4.valid then
      blocked := false;
      for l : lock_t do
        if c4.hit[l] & locks[l].valid then
          if !blocked then first_block := l; endif;
          blocked := true;
        endif;
      end;

      if !c4.pair then
        if blocked then
          placed := false;
          for h : held_t do
            if !placed & !next_held[h].valid then
              next_held[h].valid := true;
              next_held[h].range := c4.range;
              next_held[h].lock := first_block;
              placed := true;
            endif;
          end;
          assert placed "held command finds no held-list entry";
        else
          for l : lock_t do
            assert !(locks[l].valid & overlap(c4.range, locks[l].range))
              "command passes a valid overlapping lock";
          end;
          push_ready(PLAIN, c4.range, 0);
        endif;
      else
        if !blocked then
          for l : lock_t do
            if !granting & !locks[l].valid then
              granting := true;
              grant := l;
            endif;
          end;
        endif;
        if granting then
          for l : lock_t do
            assert !(locks[l].valid & overlap(c4.range, locks[l].range))
              "pair granted over a valid overlapping lock";
          end;
          next_locks[grant].valid := true;
          next_locks[grant].range := c4.range;
          next_locks[grant].first_done := false;
          next_locks[grant].second_done := false;
          push_ready(FIRST, c4.range, grant);
          push_ready(SECOND, c4.range, grant);
        else
          placed := false;
          for w : wait_t do
            if !placed & !next_waiting[w].valid then
              next_waiting[w].valid := true;
              next_waiting[w].range := c4.range;
              next_waiting[w].wake := false;
              placed := true;
            endif;
          end;
          assert placed "waiting pair finds no entry";
        endif;
      endif;
    endif;

    -- cycle 3: compare against every lock and the grant in flight
    if c3.valid then
      next_c4 := c3;
      for l : lock_t do
        next_c4.hit[l] := locks[l].valid & overlap(c3.range, locks[l].range);
      end;
      if granting & GRANT_BYPASS = 1 then
        next_c4.hit[grant] := overlap(c3.range, c4.range);
      endif;
    endif;

    -- re-entry at cycle 3 ahead of the intake
    reentered := false;
    if pick = PAIR_FIRST then
      for w : wait_t do
        if !reentered & waiting[w].valid
           & (PAIR_WAKE_STICKY = 1 ? waiting[w].wake : release_event) then
          next_c3.valid := true;
          next_c3.pair := true;
          next_c3.range := waiting[w].range;
          undefine next_waiting[w];
          next_waiting[w].valid := false;
          reentered := true;
        endif;
      end;
    endif;
    for h : held_t do
      if !reentered & held[h].valid & !locks[held[h].lock].valid then
        next_c3.valid := true;
        next_c3.pair := false;
        next_c3.range := held[h].range;
        undefine next_held[h];
        next_held[h].valid := false;
        reentered := true;
      endif;
    end;
    if pick = HELD_FIRST then
      for w : wait_t do
        if !reentered & waiting[w].valid
           & (PAIR_WAKE_STICKY = 1 ? waiting[w].wake : release_event) then
          next_c3.valid := true;
          next_c3.pair := true;
          next_c3.range := waiting[w].range;
          undefine next_waiting[w];
          next_waiting[w].valid := false;
          reentered := true;
        endif;
      end;
    endif;

    -- cycle 2 moves on unless a re-entry took cycle 3
    if c2.valid & reentered then
      next_c2 := c2;
    elsif c2.valid then
      next_c3 := c2;
    endif;

    -- new SQE, refused while cycle 2 is stalled
    if input != NO_INPUT & !next_c2.valid then
      new_range.start := start;
      new_range.stop := stop;
      next_c2.valid := true;
      next_c2.pair := (input = INPUT_PAIR);
      next_c2.range := new_range;
    endif;

    -- cycle 5: one dispatch per cycle, in order
    if ready_count > 0 then
      backend[backend_count] := ready[0];
      backend_count := backend_count + 1;
      for i : queue_t do
        if i + 1 < ready_count then ready[i] := ready[i + 1]; endif;
      end;
      ready_count := ready_count - 1;
      undefine ready[ready_count];
    endif;

    -- keep held entries oldest first
    for h : held_t do
      if h + 1 < HELD_ENTRIES then
        if !next_held[h].valid & next_held[h + 1].valid then
          next_held[h] := next_held[h + 1];
          undefine next_held[h + 1];
          next_held[h + 1].valid := false;
        endif;
      endif;
    end;

    c2 := next_c2;
    c3 := next_c3;
    c4 := next_c4;
    locks := next_locks;
    held := next_held;
    waiting := next_waiting;
    release_event := fell;
  end;
end;

-- =====================================================================
-- Properties
-- =====================================================================

invariant "no two valid locks overlap"
  forall a : lock_t do forall b : lock_t do
    (a != b & locks[a].valid & locks[b].valid) -> !overlap(locks[a].range, locks[b].range)
  end end;

invariant "held commands wait on a lock"
  forall h : held_t do
    held[h].valid -> !isundefined(held[h].lock)
  end;

-- The back end may hold an overlapping command that was decided before the
-- pair's grant, so this form is expected to fail.
invariant "locked pair alone on its range in the back end"
  STRONG_EXCLUSION = 0
  | forall a : queue_t do forall b : queue_t do
      (a < backend_count & b < backend_count & a != b & backend[a].half != PLAIN
       & !(backend[b].half != PLAIN & backend[b].lock = backend[a].lock))
      -> !overlap(backend[a].range, backend[b].range)
    end end;

invariant "pair halves leave together"
  forall i : queue_t do
    (i < ready_count & ready[i].half = SECOND)
    -> (i = 0 | (ready[i - 1].half = FIRST & ready[i - 1].lock = ready[i].lock))
  end;

liveness "every command drains"
  drained();
