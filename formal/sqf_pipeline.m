-- =====================================================================
-- sqf_pipeline.m   Range check pipeline, cycles 2 to 5
-- =====================================================================

const
  NAMESPACES    : 2;
  LBAS          : 2;
  LOCKS         : 2;
  HELD_ENTRIES  : 1;
  WAITING_PAIRS : 1;
  READY_ENTRIES : 3;
  TAGS          : 6;

  -- Namespace 0 takes every range of LBAS = 2, namespace 1 only LBA 0.
  RANGES        : 4;

  -- Rule switches as designed. The run script flips one at a time.
  GRANT_BYPASS       : 1;
  PAIR_WAKE_STICKY   : 1;
  STRONG_EXCLUSION   : 0;
  HELD_FORWARD       : 1;
  HELD_UNTIL_WRITTEN : 1;
  PAIR_LEVEL_RETRY   : 1;
  MASK_FOLLOWS_FALL  : 1;

  -- Passes of one held command that fail the check. The 1.0 run raises it
  -- to show that the same command is passed again.
  PASS_LIMIT : 1;

  -- The drain check is slow on the larger sizes, which rely on the wait
  -- bounds instead.
  DRAIN_CHECK : 0;

type
  ns_t     : 0..NAMESPACES-1;
  lba_t    : 0..LBAS-1;
  lock_t   : 0..LOCKS-1;
  held_t   : 0..HELD_ENTRIES-1;
  wait_t   : 0..WAITING_PAIRS-1;
  ready_t  : 0..READY_ENTRIES-1;
  count_t  : 0..TAGS;
  choice_t : 0..RANGES-1;
  fill_t   : 0..READY_ENTRIES;

  input_t  : enum { NO_INPUT, INPUT_PLAIN, INPUT_PAIR };
  half_t   : enum { PLAIN, FIRST, SECOND };
  pick_t   : enum { HELD_FIRST, PAIR_FIRST };

  range_t : record
    ns    : ns_t;
    start : lba_t;
    stop  : lba_t;
  end;

  -- later and watched are checker state, not registers of the block
  stage_t : record
    valid   : boolean;
    pair    : boolean;
    range   : range_t;
    hit     : array [lock_t] of boolean;
    held    : boolean;
    later   : boolean;
    watched : boolean;
  end;

  lock_entry_t : record
    valid       : boolean;
    range       : range_t;
    first_done  : boolean;
    second_done : boolean;
    first_be    : boolean;
    second_be   : boolean;
  end;

  held_entry_t : record
    valid   : boolean;
    range   : range_t;
    mask    : array [lock_t] of boolean;
    watched : boolean;
  end;

  wait_entry_t : record
    valid      : boolean;
    range      : range_t;
    wake       : boolean;
    held_only  : boolean;
    later      : boolean;
    stall      : 0..4;
  end;

  move_t : record
    valid   : boolean;
    range   : range_t;
    wait    : 0..LOCKS+1;
    watched : boolean;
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
  move          : move_t;
  release_event : boolean;
  ready         : array [ready_t] of command_t;
  ready_count   : fill_t;
  -- the back end keeps no order, so it is held as counts
  be_plain      : array [choice_t] of count_t;

  -- one plain command chosen at intake, followed until it is written to
  -- the ready queue
  watch_active  : boolean;
  watch_range   : range_t;
  watch_held    : boolean;
  watch_passes  : 0..PASS_LIMIT;
  watch_falls   : 0..LOCKS+1;
  watch_idle    : 0..HELD_ENTRIES;

-- =====================================================================
-- Helpers
-- =====================================================================

function overlap(a : range_t; b : range_t) : boolean;
begin
  return a.ns = b.ns & a.start <= b.stop & b.start <= a.stop;
end;

function range_of(c : choice_t) : range_t;
var r : range_t;
begin
  r.ns := (c = 3 ? 1 : 0);
  r.start := (c = 2 ? 1 : 0);
  r.stop := (c = 1 | c = 2 ? 1 : 0);
  return r;
end;

function choice_of(r : range_t) : choice_t;
begin
  if r.ns = 1 then return 3; endif;
  if r.start = 1 then return 2; endif;
  if r.stop = 1 then return 1; endif;
  return 0;
end;

function backend_count() : 0..4 * TAGS;
var n : 0..4 * TAGS;
begin
  n := 0;
  for c : choice_t do n := n + be_plain[c]; end;
  for l : lock_t do
    if locks[l].valid & locks[l].first_be then n := n + 1; endif;
    if locks[l].valid & locks[l].second_be then n := n + 1; endif;
  end;
  return n;
end;

function plain_in_backend(range : range_t) : boolean;
var r : range_t;
begin
  for c : choice_t do
    r := range_of(c);
    if be_plain[c] > 0 & overlap(range, r) then return true; endif;
  end;
  return false;
end;

function stage_size(s : stage_t) : 0..2;
begin
  if !s.valid then return 0; endif;
  if s.pair then return 2; endif;
  return 1;
end;

function commands() : 0..4 * TAGS;
var n : 0..4 * TAGS;
begin
  n := stage_size(c2) + stage_size(c3) + stage_size(c4) + ready_count + backend_count();
  if move.valid then n := n + 1; endif;
  for h : held_t do
    if held[h].valid then n := n + 1; endif;
  end;
  for w : wait_t do
    if waiting[w].valid then n := n + 2; endif;
  end;
  return n;
end;

-- ready entries promised to commands that can still be written there
function claimed() : 0..READY_ENTRIES + 7;
var n : 0..READY_ENTRIES + 7;
begin
  n := ready_count + stage_size(c2) + stage_size(c3) + stage_size(c4);
  if move.valid then n := n + 1; endif;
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

function lock_free() : boolean;
begin
  return exists l : lock_t do !locks[l].valid end;
end;

-- a command of the namespace in the held list, or on its way to the
-- ready queue
function ns_held(ns : ns_t) : boolean;
begin
  if HELD_FORWARD = 0 then return false; endif;
  if HELD_UNTIL_WRITTEN = 1 & move.valid & move.range.ns = ns then return true; endif;
  return exists h : held_t do held[h].valid & held[h].range.ns = ns end;
end;

function mask_clear(h : held_t) : boolean;
begin
  return forall l : lock_t do !(held[h].mask[l] & locks[l].valid) end;
end;

function pair_may_reenter(w : wait_t) : boolean;
begin
  if !waiting[w].valid then return false; endif;
  if HELD_FORWARD = 0 then
    return PAIR_WAKE_STICKY = 1 ? waiting[w].wake : release_event;
  endif;
  return !ns_held(waiting[w].range.ns) & lock_free()
       & (waiting[w].wake | (PAIR_LEVEL_RETRY = 1 & waiting[w].held_only));
end;

-- nothing but the re-entry rule keeps the pair waiting
function pair_free_to_go(w : wait_t) : boolean;
begin
  return waiting[w].valid & !ns_held(waiting[w].range.ns) & lock_free()
       & !(exists l : lock_t do locks[l].valid & overlap(waiting[w].range, locks[l].range) end);
end;

function drained() : boolean;
begin
  return !c2.valid & !c3.valid & !c4.valid & !move.valid
       & ready_count = 0 & backend_count() = 0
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
  assert ready_count < READY_ENTRIES "ready queue overflow";
  ready[ready_count].half := half;
  ready[ready_count].range := range;
  if half != PLAIN then ready[ready_count].lock := lock; endif;
  ready_count := ready_count + 1;
end;

procedure check_no_lock(range : range_t);
begin
  for l : lock_t do
    assert !(locks[l].valid & overlap(range, locks[l].range))
      "command passes a valid overlapping lock";
  end;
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
  undefine move;
  move.valid := false;
  release_event := false;
  undefine ready;
  ready_count := 0;
  for c : choice_t do be_plain[c] := 0; end;
  watch_active := false;
  undefine watch_range;
  watch_held := false;
  watch_passes := 0;
  watch_falls := 0;
  watch_idle := 0;
end;

-- =====================================================================
-- One core clock cycle
-- =====================================================================

-- Every register is updated from the values at the start of the cycle.
-- The inputs are a new SQE at cycle 2 (a second half stands for its
-- pair), one retire from the back end, whether the back end takes the
-- head of the ready queue, the re-entry priority of release 1.0, and
-- whether the checker follows the new SQE.
ruleset input : input_t; choice : choice_t;
        retire : 0..2 * LOCKS + RANGES; take : boolean; pick : pick_t; watch : boolean do
  rule "clock"
    (input = NO_INPUT -> choice = 0)
    & (HELD_FORWARD = 1 -> pick = HELD_FIRST)
    & (watch -> (input = INPUT_PLAIN & !watch_active))
    & (take -> ready_count > 0)
    & (retire < 2 * LOCKS ->
         (locks[retire / 2].valid
          & (retire % 2 = 0 ? locks[retire / 2].first_be : locks[retire / 2].second_be)))
    & ((retire >= 2 * LOCKS & retire < 2 * LOCKS + RANGES) -> be_plain[retire - 2 * LOCKS] > 0)
    & (input = NO_INPUT
       | (commands() + (input = INPUT_PAIR ? 2 : 1) <= TAGS
          & claimed() + (input = INPUT_PAIR ? 2 : 1) <= READY_ENTRIES
          & (input = INPUT_PLAIN -> free_held() > in_pipe(false))
          & (input = INPUT_PAIR -> free_waiting() > in_pipe(true))))
  ==>
  var
    next_locks   : array [lock_t] of lock_entry_t;
    next_held    : array [held_t] of held_entry_t;
    next_waiting : array [wait_t] of wait_entry_t;
    next_move    : move_t;
    next_c2      : stage_t;
    next_c3      : stage_t;
    next_c4      : stage_t;
    room         : 0..READY_ENTRIES + 7;
    start_room   : 0..READY_ENTRIES + 7;
    fell         : boolean;
    granting     : boolean;
    grant        : lock_t;
    blocked      : boolean;
    placed       : boolean;
    reentered    : boolean;
    written      : 0..2;
    retired      : lock_t;
    new_range    : range_t;
    pair_passed  : boolean;
  begin
    next_locks := locks;
    next_held := held;
    next_waiting := waiting;
    next_move := move;
    clear_stage(next_c2);
    clear_stage(next_c3);
    clear_stage(next_c4);
    room := claimed();
    start_room := room;
    fell := false;
    granting := false;
    undefine grant;
    written := 0;
    pair_passed := false;

    -- retire and lock release
    if retire >= 2 * LOCKS & retire < 2 * LOCKS + RANGES then
      be_plain[retire - 2 * LOCKS] := be_plain[retire - 2 * LOCKS] - 1;
    endif;
    if retire < 2 * LOCKS then
      retired := retire / 2;
      if retire % 2 = 0 then
        next_locks[retired].first_done := true;
        next_locks[retired].first_be := false;
      else
        next_locks[retired].second_done := true;
        next_locks[retired].second_be := false;
      endif;
      if next_locks[retired].first_done & next_locks[retired].second_done then
          for h : held_t do
            if held[h].valid & held[h].watched & held[h].mask[retired]
               & watch_falls <= LOCKS then
              watch_falls := watch_falls + 1;
            endif;
            if HELD_FORWARD = 1 & MASK_FOLLOWS_FALL = 1 & held[h].valid then
              next_held[h].mask[retired] := false;
            endif;
          end;
          undefine next_locks[retired];
          next_locks[retired].valid := false;
          fell := true;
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
        if c4.hit[l] & locks[l].valid then blocked := true; endif;
      end;

      if !c4.pair then
        if blocked then
          placed := false;
          for h : held_t do
            if !placed & !next_held[h].valid then
              next_held[h].valid := true;
              next_held[h].range := c4.range;
              for l : lock_t do
                next_held[h].mask[l] := c4.hit[l]
                  & (HELD_FORWARD = 1 ? next_locks[l].valid : locks[l].valid);
              end;
              next_held[h].watched := c4.watched;
              placed := true;
            endif;
          end;
          assert placed "held command finds no held-list entry";
          if c4.watched then watch_held := true; endif;
        else
          check_no_lock(c4.range);
          push_ready(PLAIN, c4.range, 0);
          written := 1;
          if c4.watched then watch_active := false; endif;
        endif;
      else
        if !blocked & !ns_held(c4.range.ns) then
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
          next_locks[grant].first_be := false;
          next_locks[grant].second_be := false;
          push_ready(FIRST, c4.range, grant);
          push_ready(SECOND, c4.range, grant);
          written := 2;
          if c4.later & watch_held & overlap(c4.range, watch_range) then
            pair_passed := true;
          endif;
        else
          placed := false;
          for w : wait_t do
            if !placed & !next_waiting[w].valid then
              next_waiting[w].valid := true;
              next_waiting[w].range := c4.range;
              next_waiting[w].wake := false;
              next_waiting[w].held_only := !blocked & lock_free();
              next_waiting[w].later := c4.later;
              next_waiting[w].stall := 0;
              placed := true;
            endif;
          end;
          assert placed "waiting pair finds no entry";
        endif;
      endif;
    endif;

    -- direct move: written behind cycle 4 while the write port has room
    if move.valid then
      if written < 2 then
        check_no_lock(move.range);
        push_ready(PLAIN, move.range, 0);
        if move.watched then watch_active := false; endif;
        undefine next_move;
        next_move.valid := false;
      else
        next_move.wait := (move.wait <= LOCKS ? move.wait + 1 : move.wait);
      endif;
    endif;

    -- oldest held command with a clear mask leaves the held list
    if HELD_FORWARD = 1 & !move.valid then
      for h : held_t do
        if !next_move.valid & held[h].valid & mask_clear(h) & room < READY_ENTRIES then
          next_move.valid := true;
          next_move.range := held[h].range;
          next_move.wait := 0;
          next_move.watched := held[h].watched;
          undefine next_held[h];
          next_held[h].valid := false;
          room := room + 1;
        endif;
      end;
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
        if !reentered & pair_may_reenter(w) & room + 2 <= READY_ENTRIES then
          next_c3.valid := true;
          next_c3.pair := true;
          next_c3.range := waiting[w].range;
          next_c3.held := false;
          next_c3.later := waiting[w].later;
          next_c3.watched := false;
          undefine next_waiting[w];
          next_waiting[w].valid := false;
          reentered := true;
          room := room + 2;
        endif;
      end;
    endif;
    if HELD_FORWARD = 0 then
      for h : held_t do
        if !reentered & held[h].valid & mask_clear(h) & room < READY_ENTRIES then
          next_c3.valid := true;
          next_c3.pair := false;
          next_c3.range := held[h].range;
          next_c3.held := true;
          next_c3.later := false;
          next_c3.watched := held[h].watched;
          undefine next_held[h];
          next_held[h].valid := false;
          reentered := true;
          room := room + 1;
        endif;
      end;
    endif;
    if pick = HELD_FIRST then
      for w : wait_t do
        if !reentered & pair_may_reenter(w) & room + 2 <= READY_ENTRIES then
          next_c3.valid := true;
          next_c3.pair := true;
          next_c3.range := waiting[w].range;
          next_c3.held := false;
          next_c3.later := waiting[w].later;
          next_c3.watched := false;
          undefine next_waiting[w];
          next_waiting[w].valid := false;
          reentered := true;
          room := room + 2;
        endif;
      end;
    endif;

    -- cycle 2 moves on unless a re-entry took cycle 3
    if c2.valid & reentered then
      next_c2 := c2;
    elsif c2.valid then
      next_c3 := c2;
    endif;

    -- new SQE, refused while cycle 2 is stalled or the ready queue is short
    if input != NO_INPUT & !next_c2.valid
       & room + (input = INPUT_PAIR ? 2 : 1) <= READY_ENTRIES then
      new_range := range_of(choice);
      next_c2.valid := true;
      next_c2.pair := (input = INPUT_PAIR);
      next_c2.range := new_range;
      next_c2.held := false;
      next_c2.later := (input = INPUT_PAIR & watch_active);
      next_c2.watched := watch;
      if watch then
        watch_active := true;
        watch_range := new_range;
      endif;
    endif;

    -- cycle 5: the back end takes the head when it is ready
    if take then
      switch ready[0].half
        case PLAIN:
          be_plain[choice_of(ready[0].range)] := be_plain[choice_of(ready[0].range)] + 1;
        case FIRST:
          next_locks[ready[0].lock].first_be := true;
        case SECOND:
          next_locks[ready[0].lock].second_be := true;
      endswitch;
      for i : ready_t do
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

    -- waiting pairs free to go count the cycles they stay
    for w : wait_t do
      if waiting[w].valid & next_waiting[w].valid & !isundefined(next_waiting[w].stall) then
        if pair_free_to_go(w) & start_room + 2 <= READY_ENTRIES then
          next_waiting[w].stall := (waiting[w].stall < 4 ? waiting[w].stall + 1 : 4);
        else
          next_waiting[w].stall := 0;
        endif;
      endif;
    end;

    -- checker state of the followed command
    if pair_passed & watch_active & watch_passes < PASS_LIMIT then
      watch_passes := watch_passes + 1;
    endif;
    for h : held_t do
      if HELD_FORWARD = 1 & held[h].valid & held[h].watched & mask_clear(h)
         & !move.valid & start_room < READY_ENTRIES
         & !(next_move.valid & next_move.watched) & watch_idle < HELD_ENTRIES then
        watch_idle := watch_idle + 1;
      endif;
    end;
    if !watch_active then
      undefine watch_range;
      watch_held := false;
      watch_passes := 0;
      watch_falls := 0;
      watch_idle := 0;
      for w : wait_t do
        if next_waiting[w].valid then next_waiting[w].later := false; endif;
      end;
      if next_c2.valid then next_c2.later := false; endif;
      if next_c3.valid then next_c3.later := false; endif;
      if next_c4.valid then next_c4.later := false; endif;
    endif;

    c2 := next_c2;
    c3 := next_c3;
    c4 := next_c4;
    locks := next_locks;
    held := next_held;
    waiting := next_waiting;
    move := next_move;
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
  HELD_FORWARD = 1
  | forall h : held_t do
      held[h].valid -> exists l : lock_t do held[h].mask[l] end
    end;

-- A direct move makes no second compare, so the mask must name every
-- valid lock that overlaps the held command.
invariant "held mask covers every overlapping lock"
  forall h : held_t do forall l : lock_t do
    (held[h].valid & locks[l].valid & overlap(held[h].range, locks[l].range))
    -> (held[h].mask[l] | HELD_FORWARD = 0)
  end end;

-- Each valid lock is owned by its two halves. A half is in the ready
-- queue or the back end, exactly once, until it is done, and every half in
-- the ready queue names a valid lock.
invariant "lock owned by its two halves"
  forall l : lock_t do
    locks[l].valid ->
      ((exists i : ready_t do i < ready_count & ready[i].half = FIRST & ready[i].lock = l end)
       != (locks[l].first_be | locks[l].first_done))
      & ((exists i : ready_t do i < ready_count & ready[i].half = SECOND & ready[i].lock = l end)
         != (locks[l].second_be | locks[l].second_done))
      & !(locks[l].first_be & locks[l].first_done)
      & !(locks[l].second_be & locks[l].second_done)
  end
  & (forall i : ready_t do
       (i < ready_count & ready[i].half != PLAIN) -> locks[ready[i].lock].valid
     end);

-- The back end may hold an overlapping command that was decided before the
-- pair's grant, so this form is expected to fail.
invariant "locked pair alone on its range in the back end"
  STRONG_EXCLUSION = 0
  | forall l : lock_t do
      (locks[l].valid & (locks[l].first_be | locks[l].second_be)) -> !plain_in_backend(locks[l].range)
    end;

invariant "pair halves leave together"
  forall i : ready_t do
    (i < ready_count & ready[i].half = SECOND)
    -> (i = 0 | (ready[i - 1].half = FIRST & ready[i - 1].lock = ready[i].lock))
  end;

invariant "held command passed by a later overlapping pair"
  watch_passes < PASS_LIMIT;

-- No lock of its namespace is granted while a command is held, so the
-- locks of its mask fall at most LOCKS times before it leaves.
invariant "held command outlasts the locks of its mask"
  watch_falls <= LOCKS;

invariant "held command with a clear mask left waiting"
  watch_idle < HELD_ENTRIES;

-- A release reaches the wake flag two cycles after the retire, and one
-- re-entry a cycle is taken.
invariant "waiting pair left waiting with its way free"
  forall w : wait_t do
    waiting[w].valid -> waiting[w].stall <= 1 + WAITING_PAIRS
  end;

invariant "direct move waits behind cycle 4 without bound"
  !move.valid | move.wait <= LOCKS;

-- =====================================================================
-- Coverage
-- =====================================================================

cover "held list and waiting pairs full, ready queue in use"
  (free_held() = 0 & free_waiting() = 0 & ready_count > 0);

cover "pair in cycle 4 as the last held command of its namespace is written"
  HELD_FORWARD = 0
  | (move.valid & c4.valid & c4.pair & c4.range.ns = move.range.ns
     & !(exists h : held_t do held[h].valid & held[h].range.ns = move.range.ns end));

cover "pair waits for the held list alone with every lock free"
  HELD_FORWARD = 0
  | ((exists w : wait_t do waiting[w].valid & waiting[w].held_only end)
     & !ns_held(0) & !ns_held(1) & forall l : lock_t do !locks[l].valid end);

cover "pair granted while the other namespace holds a command"
  HELD_FORWARD = 0
  | exists l : lock_t do exists h : held_t do
      locks[l].valid & held[h].valid & held[h].range.ns != locks[l].range.ns
      & !locks[l].first_done & !locks[l].second_done
    end end;

cover "held command waits on two locks"
  exists h : held_t do
    held[h].valid & forall l : lock_t do held[h].mask[l] end
  end;

liveness "every command drains"
  DRAIN_CHECK = 0 | drained();
