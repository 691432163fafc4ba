-- =====================================================================
-- sqf_messages.m   Tag, fused pair, purge and SQ delete protocol
-- =====================================================================

const
  SQS           : 2;
  SQES_PER_SQ   : 2;
  NEW_SQES      : 1;
  TAGS          : 3;
  SLOTS         : 2;
  FIRST_HALVES  : 1;
  WAITING_PAIRS : 1;
  HELD_ENTRIES  : 1;
  FETCH_MAX     : 2;

  -- The SQs are symmetric, so only SQ 0 is deleted and created again. Its
  -- second ring is ring SQS and holds NEW_SQES entries. A run with the
  -- delete allows no firmware purge but an abort of SQ 0, CID 0 before
  -- it, to stay within the time budget.
  DELETES       : 0;
  DELETED_SQ    : 0;

  -- Rule switches, all 1 in the design. The run script clears one at a
  -- time to show the failure that the rule prevents. The last three are
  -- changes to the delete rule that the model needed to pass.
  CREDIT_RULE             : 1;
  CREDIT_TO_DECISION      : 1;
  FENCE_TO_COMPARE        : 1;
  DECISION_STALL          : 1;
  DELETE_PURGE            : 1;
  FENCE_COUNTS_REQUEST    : 1;
  DELETE_WAITS_DISPATCH   : 1;
  DELETE_WAITS_COMPLETION : 1;
  CREATE_CLEARS_FUSED     : 1;

type
  sq_t    : 0..SQS-1;
  ring_t  : 0..SQS;
  cid_t   : 0..SQES_PER_SQ-1;
  tag_t   : scalarset(TAGS);
  fh_t    : 0..FIRST_HALVES-1;
  wp_t    : 0..WAITING_PAIRS-1;
  held_t  : 0..HELD_ENTRIES-1;
  count_t : 0..TAGS;

  kind_t   : enum { PLAIN, FIRST, SECOND };
  status_t : enum { ST_CONFLICT, ST_FAILED_FUSED, ST_MISSING_FUSED, ST_ABORTED,
                    ST_SQ_DELETED };
  fate_t   : enum { WAITING_FETCH, IN_FLIGHT, IN_BLOCK, SENT, COMPLETED };
  delete_t : enum { D_NONE, D_BUSY, D_DONE, D_CREATED };

  tag_state_t : enum {
    T_FREE, T_STAGED, T_DISPATCHING, T_DISPATCH_PURGE,
    T_BACKEND, T_PURGE_PENDING, T_PURGE_OFFERED, T_ENDED
  };

  -- host side record of every SQE in the rings
  sqe_t : record
    kind     : kind_t;
    conflict : boolean;
    fate     : fate_t;
    status   : status_t;
  end;

  -- The ring is the model's own record. The block sees only its SQ.
  context_t : record
    state : tag_state_t;
    ring  : ring_t;
    cid   : cid_t;
    slot  : boolean;
  end;

  request_t : record
    valid : boolean;
    ring  : ring_t;
    first : cid_t;
    count : 1..FETCH_MAX;
    early : boolean;
  end;

  fetch_t : record
    ring  : ring_t;
    cid   : cid_t;
    early : boolean;
  end;

  intake_t : record
    valid    : boolean;
    ring     : ring_t;
    cid      : cid_t;
    tag      : tag_t;
    kind     : kind_t;
    conflict : boolean;
    early    : boolean;
  end;

  first_half_t : record
    valid    : boolean;
    sq       : sq_t;
    tag      : tag_t;
    conflict : boolean;
  end;

  pair_t : record
    valid  : boolean;
    first  : tag_t;
    second : tag_t;
  end;

  lock_t : record
    valid       : boolean;
    first       : tag_t;
    second      : tag_t;
    first_done  : boolean;
    second_done : boolean;
  end;

  held_entry_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  -- One purge engine. The firmware purge keeps its target after it ends,
  -- and the delete purge always names DELETED_SQ.
  purge_t : record
    used     : boolean;   -- firmware purge started
    armed    : boolean;
    scanning : boolean;
    delete   : boolean;   -- running purge is an SQ delete
    by_sq    : boolean;   -- abort by SQ and CID, else namespace reset
    sq       : sq_t;
    cid      : cid_t;
    scanned  : array [tag_t] of boolean;
  end;

  offer_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  expect_t : record
    valid : boolean;
    ring  : ring_t;
    cid   : cid_t;
  end;

var
  sqe        : array [ring_t] of array [cid_t] of sqe_t;
  fetched    : array [ring_t] of 0..SQES_PER_SQ;
  in_flight  : array [sq_t] of count_t;
  drop_next  : array [sq_t] of boolean;
  reserved   : count_t;
  delete     : delete_t;

  request    : request_t;
  dma        : array [0..TAGS-1] of fetch_t;
  dma_count  : count_t;
  intake     : intake_t;

  context    : array [tag_t] of context_t;
  holder     : array [fh_t] of first_half_t;
  waiting    : array [wp_t] of pair_t;
  lock       : lock_t;
  held       : array [held_t] of held_entry_t;
  ready      : array [0..SLOTS-1] of tag_t;
  ready_count: 0..SLOTS;
  output     : array [0..1] of tag_t;
  output_count : 0..2;

  backend    : array [tag_t] of boolean;
  purge_port : offer_t;
  purge      : purge_t;
  expect     : expect_t;

-- =====================================================================
-- Rings and SQs
-- =====================================================================

function sq_of(r : ring_t) : sq_t;
begin
  if r = SQS then return DELETED_SQ; endif;
  return r;
end;

function ring_size(r : ring_t) : 0..SQES_PER_SQ;
begin
  if r = SQS then return NEW_SQES; endif;
  return SQES_PER_SQ;
end;

function current_ring(s : sq_t) : ring_t;
begin
  if s = DELETED_SQ & delete = D_CREATED then return SQS; endif;
  return s;
end;

function enabled(s : sq_t) : boolean;
begin
  return s != DELETED_SQ | delete = D_NONE | delete = D_CREATED;
end;

-- ring of the SQ before its delete
function old_ring(r : ring_t) : boolean;
begin
  return r = DELETED_SQ & delete != D_NONE;
end;

function old_fate_is(f : fate_t) : boolean;
begin
  return exists c : cid_t do sqe[DELETED_SQ][c].fate = f end;
end;

-- =====================================================================
-- Queries
-- =====================================================================

function free_tags() : count_t;
var n : count_t;
begin
  n := 0;
  for t : tag_t do
    if context[t].state = T_FREE then n := n + 1; endif;
  end;
  return n;
end;

function used_slots() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if context[t].slot then n := n + 1; endif;
  end;
  return n;
end;

function waiting_first_halves() : 0..FIRST_HALVES;
var n : 0..FIRST_HALVES;
begin
  n := 0;
  for e : fh_t do
    if holder[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function has_first_half(s : sq_t) : boolean;
begin
  return exists e : fh_t do holder[e].valid & holder[e].sq = s end;
end;

-- An SQ owns a holder entry while it has SQEs fetched and not yet decided,
-- or a first half waiting.
function owns_entry(s : sq_t) : boolean;
begin
  return in_flight[s] > 0
       | (CREDIT_TO_DECISION = 1 & intake.valid & sq_of(intake.ring) = s)
       | has_first_half(s);
end;

function owners() : 0..SQS;
var n : 0..SQS;
begin
  n := 0;
  for s : sq_t do
    if owns_entry(s) then n := n + 1; endif;
  end;
  return n;
end;

function free_held() : boolean;
begin
  return exists h : held_t do !held[h].valid end;
end;

function free_waiting() : boolean;
begin
  return exists w : wp_t do !waiting[w].valid end;
end;

-- A tag belongs to the lock only while its own done flag is clear,
-- because a retired half's tag can be reissued before the lock falls.
function is_first(t : tag_t) : boolean;
begin
  return lock.valid & lock.first = t & !lock.first_done;
end;

function is_second(t : tag_t) : boolean;
begin
  return lock.valid & lock.second = t & !lock.second_done;
end;

function firmware_matches(s : sq_t; c : cid_t) : boolean;
begin
  return !purge.by_sq | (purge.sq = s & purge.cid = c);
end;

function matches(s : sq_t; c : cid_t) : boolean;
begin
  if purge.delete then return s = DELETED_SQ; endif;
  return firmware_matches(s, c);
end;

function fence_status() : status_t;
begin
  if purge.delete then return ST_SQ_DELETED; endif;
  return ST_ABORTED;
end;

function sqe_kind_is(r : ring_t; c : 0..SQES_PER_SQ; k : kind_t) : boolean;
begin
  return c < ring_size(r) & !isundefined(sqe[r][c].kind) & sqe[r][c].kind = k;
end;

-- Ground truth of the rings: a first half directly followed by a second
-- half in the same ring is a pair.
function paired_with_next(r : ring_t; c : cid_t) : boolean;
begin
  return sqe_kind_is(r, c, FIRST) & sqe_kind_is(r, c + 1, SECOND);
end;

function paired_with_previous(r : ring_t; c : cid_t) : boolean;
begin
  return c > 0 & sqe_kind_is(r, c, SECOND) & sqe_kind_is(r, c - 1, FIRST);
end;

function firmware_may_take(r : ring_t; c : cid_t) : boolean;
var s : sq_t;
begin
  s := sq_of(r);
  return firmware_matches(s, c)
       | (paired_with_next(r, c) & firmware_matches(s, c + 1))
       | (paired_with_previous(r, c) & firmware_matches(s, c - 1));
end;

function first_half_blocked() : boolean;
begin
  return intake.valid & intake.kind = FIRST
       & !(purge.armed & matches(sq_of(intake.ring), intake.cid))
       & !has_first_half(sq_of(intake.ring))
       & waiting_first_halves() = FIRST_HALVES;
end;

-- The old ring keeps the SQEs that were not fetched before the delete,
-- and the new ring exists only after the create.
function ring_drained(r : ring_t) : boolean;
begin
  return forall c : cid_t do
           c >= ring_size(r)
           | sqe[r][c].fate = SENT | sqe[r][c].fate = COMPLETED
           | (sqe[r][c].fate = WAITING_FETCH
              & (old_ring(r) | (r = SQS & delete != D_CREATED)))
         end;
end;

function drained() : boolean;
begin
  return (forall r : ring_t do ring_drained(r) end)
       & (forall t : tag_t do context[t].state = T_FREE & !backend[t] end)
       & !request.valid & reserved = 0 & owners() = 0
       & !purge.armed;
end;

-- =====================================================================
-- Host side bookkeeping
-- =====================================================================

procedure check_partner(r : ring_t; c : cid_t);
begin
  if paired_with_next(r, c) then
    assert sqe[r][c].fate = sqe[r][c + 1].fate
         | sqe[r][c + 1].fate = IN_FLIGHT
         | sqe[r][c + 1].fate = IN_BLOCK
         | sqe[r][c + 1].fate = WAITING_FETCH
      "one half of a pair sent, the other completed";
  endif;
  if paired_with_previous(r, c) then
    assert sqe[r][c].fate = sqe[r][c - 1].fate
         | sqe[r][c - 1].fate = IN_BLOCK
      "one half of a pair sent, the other completed";
  endif;
end;

procedure mark_sent(r : ring_t; c : cid_t);
begin
  assert sqe[r][c].fate = IN_BLOCK "command sent twice or sent after completion";
  sqe[r][c].fate := SENT;
  check_partner(r, c);
end;

-- =====================================================================
-- Block side actions
-- =====================================================================

procedure release_lock_half(t : tag_t);
begin
  if is_first(t) then lock.first_done := true; endif;
  if is_second(t) then lock.second_done := true; endif;
  if lock.valid & lock.first_done & lock.second_done then
    lock.valid := false;
    undefine lock.first;
    undefine lock.second;
    undefine lock.first_done;
    undefine lock.second_done;
  endif;
end;

procedure free_tag(t : tag_t);
begin
  assert context[t].state != T_FREE "tag freed twice";
  context[t].state := T_FREE;
  undefine context[t].ring;
  undefine context[t].cid;
end;

procedure end_in_block(t : tag_t; status : status_t);
var r : ring_t; c : cid_t;
begin
  r := context[t].ring;
  c := context[t].cid;
  assert context[t].state = T_STAGED "command ended in the block twice";
  assert sqe[r][c].fate = IN_BLOCK "command completed twice or after it was sent";
  release_lock_half(t);
  context[t].state := T_ENDED;
  context[t].slot := false;
  sqe[r][c].fate := COMPLETED;
  sqe[r][c].status := status;
  check_partner(r, c);
end;

procedure remove_ready(t : tag_t);
var n : 0..SLOTS;
begin
  n := 0;
  for i : 0..SLOTS-1 do
    if i < ready_count then
      if ready[i] != t then
        ready[n] := ready[i];
        n := n + 1;
      endif;
    endif;
  end;
  for i : 0..SLOTS-1 do
    if i >= n then undefine ready[i]; endif;
  end;
  ready_count := n;
end;

procedure push_ready(t : tag_t);
begin
  assert ready_count < SLOTS "ready queue overflow";
  ready[ready_count] := t;
  ready_count := ready_count + 1;
end;

procedure grant_pair(first : tag_t; second : tag_t);
begin
  assert !lock.valid "lock granted twice";
  lock.valid := true;
  lock.first := first;
  lock.second := second;
  lock.first_done := false;
  lock.second_done := false;
  push_ready(first);
  push_ready(second);
end;

procedure wait_pair(first : tag_t; second : tag_t);
var placed : boolean;
begin
  placed := false;
  for w : wp_t do
    if !placed & !waiting[w].valid then
      waiting[w].valid := true;
      waiting[w].first := first;
      waiting[w].second := second;
      placed := true;
    endif;
  end;
  if !placed then error "complete pair finds no waiting-pair entry"; endif;
end;

procedure hold(t : tag_t);
var placed : boolean;
begin
  placed := false;
  for h : held_t do
    if !placed & !held[h].valid then
      held[h].valid := true;
      held[h].tag := t;
      placed := true;
    endif;
  end;
  if !placed then error "held command finds no held-list entry"; endif;
end;

-- Partner of a half that the purge takes, found through the lock table
-- or the holder and never through the context table.
procedure purge_partner(t : tag_t);
var p : tag_t;
begin
  if is_first(t) then
    p := lock.second;
    if is_second(p) then
      if context[p].state = T_DISPATCHING then
        context[p].state := T_DISPATCH_PURGE;
      elsif context[p].state = T_BACKEND then
        context[p].state := T_PURGE_PENDING;
      endif;
    endif;
  elsif is_second(t) then
    p := lock.first;
    if is_first(p) then
      if context[p].state = T_DISPATCHING then
        context[p].state := T_DISPATCH_PURGE;
      elsif context[p].state = T_BACKEND then
        context[p].state := T_PURGE_PENDING;
      endif;
    endif;
  endif;
end;

procedure drop_staged(t : tag_t);
var s : sq_t; p : tag_t; done : boolean; status : status_t;
begin
  s := sq_of(context[t].ring);
  status := fence_status();
  done := false;

  -- first half waiting for its second half
  for e : fh_t do
    if !done & holder[e].valid & holder[e].tag = t then
      end_in_block(t, status);
      holder[e].valid := false;
      undefine holder[e].sq;
      undefine holder[e].tag;
      undefine holder[e].conflict;
      drop_next[s] := true;
      done := true;
    endif;
  end;

  -- complete pair waiting for a lock
  for w : wp_t do
    if !done & waiting[w].valid & (waiting[w].first = t | waiting[w].second = t) then
      if waiting[w].first = t then p := waiting[w].second; else p := waiting[w].first; endif;
      end_in_block(t, status);
      end_in_block(p, ST_FAILED_FUSED);
      waiting[w].valid := false;
      undefine waiting[w].first;
      undefine waiting[w].second;
      done := true;
    endif;
  end;

  -- plain command on the held list
  for h : held_t do
    if !done & held[h].valid & held[h].tag = t then
      end_in_block(t, status);
      held[h].valid := false;
      undefine held[h].tag;
      done := true;
    endif;
  end;

  -- ready queue, a locked pair leaves as a unit
  if !done then
    if is_first(t) | is_second(t) then
      if is_first(t) then p := lock.second; else p := lock.first; endif;
      remove_ready(t);
      remove_ready(p);
      end_in_block(t, status);
      end_in_block(p, ST_FAILED_FUSED);
    else
      remove_ready(t);
      end_in_block(t, status);
    endif;
  endif;
end;

-- =====================================================================
-- Start
-- =====================================================================

startstate "reset"
begin
  for r : ring_t do
    for c : cid_t do
      undefine sqe[r][c];
      sqe[r][c].fate := WAITING_FETCH;
    end;
    fetched[r] := 0;
  end;
  for s : sq_t do
    in_flight[s] := 0;
    drop_next[s] := false;
  end;
  reserved := 0;
  delete := D_NONE;

  undefine request;
  request.valid := false;
  undefine dma;
  dma_count := 0;
  undefine intake;
  intake.valid := false;

  for t : tag_t do
    undefine context[t];
    context[t].state := T_FREE;
    context[t].slot := false;
    backend[t] := false;
  end;
  undefine holder;
  for e : fh_t do holder[e].valid := false; end;
  undefine waiting;
  for w : wp_t do waiting[w].valid := false; end;
  undefine lock;
  lock.valid := false;
  undefine held;
  for h : held_t do held[h].valid := false; end;
  undefine ready;
  ready_count := 0;
  undefine output;
  output_count := 0;

  undefine purge_port;
  purge_port.valid := false;
  undefine purge;
  purge.used := false;
  purge.armed := false;
  purge.scanning := false;
  purge.delete := false;
  undefine expect;
  expect.valid := false;
end;

-- =====================================================================
-- Ring walker and host DMA
-- =====================================================================

-- A fetch is charged when it is loaded into the request register, and
-- its SQEs enter the host DMA at the handshake on dma_fetch_.
ruleset s : sq_t; n : 1..FETCH_MAX do
  rule "fetch loaded"
    !request.valid
    & enabled(s)
    & fetched[current_ring(s)] + n <= ring_size(current_ring(s))
    & (CREDIT_RULE = 0 | owns_entry(s) | owners() < FIRST_HALVES)
    & ( (n = 1 & has_first_half(s) & in_flight[s] = 0 & free_tags() >= reserved + 1)
      | free_tags() >= reserved + waiting_first_halves() + n )
  ==>
  var r : ring_t;
  begin
    r := current_ring(s);
    request.valid := true;
    request.ring := r;
    request.first := fetched[r];
    request.count := n;
    request.early := false;
    for i : 1..FETCH_MAX do
      if i <= n then
        sqe[r][fetched[r]].fate := IN_FLIGHT;
        fetched[r] := fetched[r] + 1;
      endif;
    end;
    in_flight[s] := in_flight[s] + n;
    reserved := reserved + n;
  end;
end;

rule "dma_fetch handshake"
  request.valid
==>
begin
  for i : 0..FETCH_MAX-1 do
    if i < request.count then
      dma[dma_count].ring := request.ring;
      dma[dma_count].cid := request.first + i;
      dma[dma_count].early := request.early;
      dma_count := dma_count + 1;
    endif;
  end;
  undefine request;
  request.valid := false;
end;

-- =====================================================================
-- Intake
-- =====================================================================

-- Arrival binds a reserved tag and a staging slot. The SQE's contents
-- are chosen here, and a ring never ends on a first half.
ruleset t : tag_t; k : kind_t; conflict : boolean do
  rule "sqe arrives"
    dma_count > 0
    & !intake.valid
    & context[t].state = T_FREE
    & used_slots() < SLOTS
    & (DECISION_STALL = 0 | (free_held() & free_waiting()))
    & (k != FIRST | dma[0].cid < ring_size(dma[0].ring) - 1)
  ==>
  var r : ring_t; c : cid_t;
  begin
    r := dma[0].ring;
    c := dma[0].cid;
    assert reserved > 0 "SQE arrives without a reserved tag";
    reserved := reserved - 1;
    in_flight[sq_of(r)] := in_flight[sq_of(r)] - 1;

    context[t].state := T_STAGED;
    context[t].slot := true;

    intake.valid := true;
    intake.ring := r;
    intake.cid := c;
    intake.tag := t;
    intake.kind := k;
    intake.conflict := conflict;
    intake.early := dma[0].early;

    sqe[r][c].kind := k;
    sqe[r][c].conflict := conflict;
    sqe[r][c].fate := IN_BLOCK;

    for i : 0..TAGS-2 do
      if i + 1 < dma_count then dma[i] := dma[i + 1]; endif;
    end;
    dma_count := dma_count - 1;
    undefine dma[dma_count];
  end;
end;

-- Cycles 2 to 4 of one SQE: context write, fence compare, fused state,
-- reservation and lock decision.
rule "sqe decided"
  intake.valid & !first_half_blocked()
==>
var r : ring_t; s : sq_t; c : cid_t; t : tag_t; fenced : boolean; f : tag_t;
    f_conflict : boolean; had_first : boolean; placed : boolean;
begin
  r := intake.ring;
  s := sq_of(r);
  c := intake.cid;
  t := intake.tag;
  assert !(old_ring(r) & delete = D_CREATED) "SQE of the deleted SQ decided after the create";
  context[t].ring := r;
  context[t].cid := c;
  fenced := purge.armed & matches(s, c);
  undefine intake;
  intake.valid := false;

  had_first := false;
  for e : fh_t do
    if holder[e].valid & holder[e].sq = s then
      had_first := true;
      f := holder[e].tag;
      f_conflict := holder[e].conflict;
      holder[e].valid := false;
      undefine holder[e].sq;
      undefine holder[e].tag;
      undefine holder[e].conflict;
    endif;
  end;
  if had_first then
    assert context[f].ring = r "first half of the deleted SQ judged with an SQE of the re-created SQ";
  endif;

  if sqe[r][c].kind != SECOND then
    if had_first then end_in_block(f, ST_MISSING_FUSED); endif;
    drop_next[s] := false;
    if fenced then
      end_in_block(t, fence_status());
      if sqe[r][c].kind = FIRST then drop_next[s] := true; endif;
    elsif sqe[r][c].kind = FIRST then
      placed := false;
      for e : fh_t do
        if !placed & !holder[e].valid then
          holder[e].valid := true;
          holder[e].sq := s;
          holder[e].tag := t;
          holder[e].conflict := sqe[r][c].conflict;
          placed := true;
        endif;
      end;
      assert placed "first half finds no holder entry";
    elsif sqe[r][c].conflict then
      end_in_block(t, ST_CONFLICT);
    elsif lock.valid then
      hold(t);
    else
      push_ready(t);
    endif;

  elsif had_first then
    if fenced then
      end_in_block(t, fence_status());
      end_in_block(f, ST_FAILED_FUSED);
    elsif f_conflict | sqe[r][c].conflict then
      end_in_block(f, f_conflict ? ST_CONFLICT : ST_FAILED_FUSED);
      end_in_block(t, sqe[r][c].conflict ? ST_CONFLICT : ST_FAILED_FUSED);
    elsif lock.valid then
      wait_pair(f, t);
    else
      grant_pair(f, t);
    endif;

  elsif drop_next[s] then
    -- The first entry of a ring has no first half before it in that ring.
    assert c > 0 "fused state of the deleted SQ applied to the re-created SQ";
    drop_next[s] := false;
    end_in_block(t, fenced ? fence_status() : ST_FAILED_FUSED);

  else
    end_in_block(t, fenced ? fence_status() : ST_MISSING_FUSED);
  endif;
end;

-- =====================================================================
-- Held list and waiting pairs
-- =====================================================================

ruleset h : held_t do
  rule "held command re-enters"
    held[h].valid & !lock.valid
  ==>
  begin
    push_ready(held[h].tag);
    held[h].valid := false;
    undefine held[h].tag;
  end;
end;

ruleset w : wp_t do
  rule "waiting pair re-enters"
    waiting[w].valid & !lock.valid
  ==>
  begin
    grant_pair(waiting[w].first, waiting[w].second);
    waiting[w].valid := false;
    undefine waiting[w].first;
    undefine waiting[w].second;
  end;
end;

-- =====================================================================
-- Dispatch and back end
-- =====================================================================

-- Selection commits a pair as a unit and frees the staging slots.
rule "dispatch selected"
  ready_count > 0 & output_count = 0
==>
var t : tag_t; p : tag_t;
begin
  t := ready[0];
  assert !is_second(t) "second half selected alone";
  if is_first(t) then
    p := lock.second;
    assert ready_count = 2 & ready[1] = p "pair halves not adjacent in the ready queue";
    context[t].state := T_DISPATCHING;
    context[t].slot := false;
    context[p].state := T_DISPATCHING;
    context[p].slot := false;
    output[0] := t;
    output[1] := p;
    output_count := 2;
    remove_ready(t);
    remove_ready(p);
  else
    context[t].state := T_DISPATCHING;
    context[t].slot := false;
    output[0] := t;
    output_count := 1;
    remove_ready(t);
  endif;
end;

rule "be_cmd handshake"
  output_count > 0
==>
var t : tag_t; r : ring_t; c : cid_t;
begin
  t := output[0];
  r := context[t].ring;
  c := context[t].cid;
  assert !backend[t] "tag sent while the back end holds it";

  if expect.valid then
    assert expect.ring = r & expect.cid = c "other command between the halves of a pair";
    undefine expect;
    expect.valid := false;
  elsif sqe[r][c].kind = FIRST then
    expect.valid := true;
    expect.ring := r;
    expect.cid := c + 1;
  else
    assert sqe[r][c].kind = PLAIN "second half sent without its first half";
  endif;

  if context[t].state = T_DISPATCHING then
    context[t].state := T_BACKEND;
  elsif context[t].state = T_DISPATCH_PURGE then
    context[t].state := T_PURGE_PENDING;
  else
    error "be_cmd for a tag that is not dispatching";
  endif;
  backend[t] := true;
  mark_sent(r, c);

  if output_count = 2 then
    output[0] := output[1];
    undefine output[1];
  else
    undefine output[0];
  endif;
  output_count := output_count - 1;
end;

ruleset t : tag_t do
  rule "be_retire"
    backend[t]
  ==>
  begin
    backend[t] := false;
    release_lock_half(t);
    switch context[t].state
    case T_BACKEND:       free_tag(t);
    case T_PURGE_PENDING: free_tag(t);
    case T_PURGE_OFFERED: -- freed at the purge handshake
    else error "retire for a tag that the back end does not own";
    endswitch;
  end;
end;

ruleset t : tag_t do
  rule "be_purge offered"
    !purge_port.valid & context[t].state = T_PURGE_PENDING
  ==>
  begin
    assert backend[t] "purge pending for a tag outside the back end";
    context[t].state := T_PURGE_OFFERED;
    purge_port.valid := true;
    purge_port.tag := t;
  end;
end;

-- The back end accepts a purge for a tag it holds and never retires it,
-- and ignores a purge for a tag that it has already retired.
rule "be_purge handshake"
  purge_port.valid
==>
var t : tag_t;
begin
  t := purge_port.tag;
  assert context[t].state = T_PURGE_OFFERED "purge handshake in the wrong tag state";
  backend[t] := false;
  release_lock_half(t);
  free_tag(t);
  undefine purge_port;
  purge_port.valid := false;
end;

ruleset t : tag_t do
  rule "cpl handshake"
    context[t].state = T_ENDED
  ==>
  begin
    assert !(old_ring(context[t].ring) & delete = D_CREATED)
      "completion of the deleted SQ after the create";
    free_tag(t);
  end;
end;

-- =====================================================================
-- Purge
-- =====================================================================

-- An SQ delete also counts the fetch that waits on dma_fetch_, because
-- the walker issued it before the enable bit fell.
procedure start_purge();
begin
  purge.armed := true;
  purge.scanning := true;
  for t : tag_t do purge.scanned[t] := false; end;
  for i : 0..TAGS-1 do
    if i < dma_count then dma[i].early := true; endif;
  end;
  if intake.valid then intake.early := true; endif;
  if purge.delete & FENCE_COUNTS_REQUEST = 1 & request.valid then
    request.early := true;
  endif;
end;

-- A write to PURGE_CONTROL is refused while a purge or a delete is busy.
ruleset s : sq_t; c : cid_t do
  rule "abort requested"
    !purge.used & !purge.armed
    & (DELETES = 0 | (s = DELETED_SQ & c = 0 & delete = D_NONE))
  ==>
  begin
    purge.used := true;
    purge.delete := false;
    purge.by_sq := true;
    purge.sq := s;
    purge.cid := c;
    start_purge();
  end;
end;

rule "namespace reset requested"
  !purge.used & !purge.armed & DELETES = 0
==>
begin
  purge.used := true;
  purge.delete := false;
  purge.by_sq := false;
  start_purge();
end;

-- A delete is refused while a purge is busy. The enable bit falls and the
-- delete purge starts in the same cycle.
rule "sq delete"
  DELETES = 1 & delete = D_NONE & !purge.armed
==>
begin
  if DELETE_PURGE = 1 then
    delete := D_BUSY;
    purge.delete := true;
    start_purge();
  else
    delete := D_DONE;
  endif;
end;

rule "sq create"
  delete = D_DONE
==>
begin
  delete := D_CREATED;
  if CREATE_CLEARS_FUSED = 1 then drop_next[DELETED_SQ] := false; endif;
end;

ruleset t : tag_t do
  rule "scan reads tag"
    purge.scanning & !purge.scanned[t]
  ==>
  var s : sq_t; c : cid_t;
  begin
    purge.scanned[t] := true;
    if context[t].state != T_FREE & context[t].state != T_ENDED
       & !isundefined(context[t].ring) then
      s := sq_of(context[t].ring);
      c := context[t].cid;
      if matches(s, c) then
        switch context[t].state
        case T_STAGED:
          drop_staged(t);
        case T_DISPATCHING:
          if !purge.delete then
            context[t].state := T_DISPATCH_PURGE;
            purge_partner(t);
          endif;
        case T_BACKEND:
          if !purge.delete then
            context[t].state := T_PURGE_PENDING;
            purge_partner(t);
          endif;
        else
        endswitch;
      endif;
    endif;
    if forall u : tag_t do purge.scanned[u] end then
      purge.scanning := false;
      undefine purge.scanned;
    endif;
  end;
end;

function deleted_sq_in_state(a : tag_state_t; b : tag_state_t) : boolean;
begin
  return exists t : tag_t do
           (context[t].state = a | context[t].state = b)
           & !isundefined(context[t].ring) & sq_of(context[t].ring) = DELETED_SQ
         end;
end;

-- The fence falls when the purge is done. A delete purge is also done
-- only when no command of the SQ is dispatching or has its completion
-- queued.
rule "fence released"
  purge.armed & !purge.scanning
  & !(exists i : 0..TAGS-1 do i < dma_count & dma[i].early end)
  & !(request.valid & request.early)
  & (FENCE_TO_COMPARE = 0 | !(intake.valid & intake.early))
  & !(purge.delete & DELETE_WAITS_DISPATCH = 1
      & deleted_sq_in_state(T_DISPATCHING, T_DISPATCH_PURGE))
  & !(purge.delete & DELETE_WAITS_COMPLETION = 1
      & deleted_sq_in_state(T_ENDED, T_ENDED))
==>
begin
  assert !(intake.valid & intake.early & matches(sq_of(intake.ring), intake.cid))
    "fence released before an early SQE passed its compare";
  for t : tag_t do
    if (context[t].state = T_STAGED
        | (!purge.delete & (context[t].state = T_DISPATCHING
                            | context[t].state = T_BACKEND)))
       & !isundefined(context[t].ring) then
      assert !matches(sq_of(context[t].ring), context[t].cid)
        "purge finished with a match still live";
    endif;
  end;
  if purge.delete then
    assert !old_fate_is(IN_FLIGHT) "delete done with an SQE of the SQ still in flight";
    assert !old_fate_is(IN_BLOCK) "delete done with a command of the SQ still in the block";
    assert !deleted_sq_in_state(T_ENDED, T_ENDED)
      "delete done with a completion of the SQ still queued";
    delete := D_DONE;
  endif;
  purge.armed := false;
end;

rule "idle"
  drained()
==>
begin
end;

-- =====================================================================
-- Properties
-- =====================================================================

invariant "back end tags are owned by the back end"
  forall t : tag_t do
    (backend[t] -> (context[t].state = T_BACKEND | context[t].state = T_PURGE_PENDING
                    | context[t].state = T_PURGE_OFFERED))
    & ((context[t].state = T_BACKEND | context[t].state = T_PURGE_PENDING) -> backend[t])
  end;

invariant "free tags hold nothing"
  forall t : tag_t do
    context[t].state = T_FREE ->
      (!context[t].slot & !backend[t]
       & !(purge_port.valid & purge_port.tag = t)
       & !(intake.valid & intake.tag = t)
       & !(exists e : fh_t do holder[e].valid & holder[e].tag = t end)
       & !(exists h : held_t do held[h].valid & held[h].tag = t end)
       & !(exists i : 0..SLOTS-1 do i < ready_count & ready[i] = t end)
       & !is_first(t) & !is_second(t))
  end;

invariant "lock falls only when both halves are done"
  lock.valid ->
    ((!lock.first_done -> context[lock.first].state != T_FREE)
     & (!lock.second_done -> context[lock.second].state != T_FREE));

invariant "reserved tags are free"
  reserved <= free_tags();

invariant "first half always finds a holder entry"
  CREDIT_RULE = 0 | !first_half_blocked();

invariant "purge only takes a match or its partner"
  forall t : tag_t do
    ((context[t].state = T_DISPATCH_PURGE | context[t].state = T_PURGE_PENDING
      | context[t].state = T_PURGE_OFFERED
      | (context[t].state = T_ENDED
         & sqe[context[t].ring][context[t].cid].status = ST_ABORTED))
     -> (purge.used & firmware_may_take(context[t].ring, context[t].cid)))
    & ((context[t].state = T_ENDED
        & sqe[context[t].ring][context[t].cid].status = ST_SQ_DELETED)
       -> old_ring(context[t].ring))
  end;

-- A first half of the deleted SQ must not outlive the delete, because
-- firmware never sees its CID and cannot abort it.
invariant "first half of a deleted SQ left waiting"
  forall e : fh_t do
    (holder[e].valid & delete != D_BUSY & old_ring(context[holder[e].tag].ring))
    -> old_fate_is(IN_FLIGHT)
  end;

liveness "every SQE reaches the back end or completes"
  drained();
