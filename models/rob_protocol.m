-- ----------------------------------------------------------------------------
-- rob_protocol.m : tag ownership and ordering messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TAGS          : 3;
  BANKS         : 2;
  BANK_TAGS     : 2;
  DOMAINS       : 2;
  LINKS         : 1;
  SLOTS         : 2;
  QUEUE_CAP     : 2;
  FAULTS        : 1;
  PARITY_FAULTS : 0;

  -- With false, spurious and duplicate completions are recognised only at
  -- the write, and a late one is accepted as the line of a reissued tag.
  SLOT_KILL     : true;

  -- With false, the fill pointer toggles between the two slots of a link,
  -- and a first beat can enter a slot that is still complete.
  FREE_SLOT     : true;

type
  tag_t       : 0..TAGS-1;
  bank_t      : 0..BANKS-1;
  domain_t    : 0..DOMAINS-1;
  link_t      : 0..LINKS-1;
  slot_t      : 0..SLOTS-1;
  gen_t       : 0..1;
  count_t     : 0..TAGS;
  credit_t    : 0..SLOTS;
  place_t     : 0..QUEUE_CAP-1;
  fill_t      : 0..QUEUE_CAP;

  slot_state_t : enum { EMPTY, FILLING, COMPLETE };

  request_t : record
    held   : boolean;
    sent   : boolean;
    gen    : gen_t;
    domain : domain_t;
    strict : boolean;
  end;

  slot_rec_t : record
    state : slot_state_t;
    tag   : tag_t;
    gen   : gen_t;
    stale : boolean;
  end;

  context_t : record
    domain : domain_t;
    strict : boolean;
    next   : tag_t;
    id     : gen_t;
  end;

  line_t : record
    tag    : tag_t;
    read   : boolean;
    data   : gen_t;
    id     : gen_t;
    domain : domain_t;
    strict : boolean;
    flagged : boolean;
  end;

  candidate_t : record
    valid : boolean;
    tag   : tag_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- host and fabric
  request        : array [tag_t] of request_t;
  expected       : array [domain_t] of array [count_t] of tag_t;
  expected_count : array [domain_t] of count_t;
  faults_left    : 0..FAULTS;
  parity_left    : 0..PARITY_FAULTS;

  -- allocator
  free           : array [tag_t] of boolean;

  -- banks
  slot           : array [bank_t] of array [link_t] of array [slot_t] of slot_rec_t;
  fill_slot      : array [bank_t] of array [link_t] of slot_t;
  allocated      : array [tag_t] of boolean;
  done           : array [tag_t] of boolean;
  relaxed        : array [tag_t] of boolean;
  stored         : array [tag_t] of gen_t;
  candidate      : array [bank_t] of candidate_t;
  mask           : array [bank_t] of boolean;

  -- crossbar
  credit         : array [link_t] of array [bank_t] of credit_t;

  -- ordering
  complete       : array [tag_t] of boolean;
  list_valid     : array [domain_t] of boolean;
  head           : array [domain_t] of tag_t;
  tail           : array [domain_t] of tag_t;
  tail_id        : array [domain_t] of gen_t;
  ready          : array [domain_t] of boolean;
  busy           : array [domain_t] of boolean;
  failed         : array [domain_t] of boolean;
  context        : array [tag_t] of context_t;

  -- retire path and host output
  line           : array [place_t] of line_t;
  line_count     : fill_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(t : tag_t) : bank_t;
begin
  return t / BANK_TAGS;
end;

function link_filling(l : link_t) : boolean;
begin
  return exists b : bank_t do exists s : slot_t do
    slot[b][l][s].state = FILLING
  end end;
end;

function read_pending(t : tag_t) : boolean;
begin
  return exists p : place_t do
    p < line_count & line[p].tag = t & !line[p].read
  end;
end;

function granted(d : domain_t) : count_t;
var n : count_t;
begin
  n := 0;
  for p : place_t do
    if p < line_count & line[p].strict & line[p].domain = d then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_slot(b : bank_t; l : link_t; s : slot_t);
begin
  slot[b][l][s].state := EMPTY;
  undefine slot[b][l][s].tag;
  undefine slot[b][l][s].gen;
  undefine slot[b][l][s].stale;
end;

-- Retire and allocation both broadcast the tag to the slots. A slot that
-- holds the tag can only hold a duplicate or spurious completion then.
procedure kill_slots(t : tag_t);
begin
  if SLOT_KILL then
    for l : link_t do
      for s : slot_t do
        if slot[bank_of(t)][l][s].state != EMPTY & slot[bank_of(t)][l][s].tag = t then
          slot[bank_of(t)][l][s].stale := true;
        end;
      end;
    end;
  end;
end;

procedure push_line(t : tag_t; id : gen_t; d : domain_t; strict : boolean; flagged : boolean);
begin
  assert line_count < QUEUE_CAP "grant beyond the output queue";
  line[line_count].tag    := t;
  line[line_count].read   := false;
  line[line_count].id     := id;
  line[line_count].domain := d;
  line[line_count].strict := strict;
  line[line_count].flagged := flagged;
  line_count := line_count + 1;
end;

procedure pop_line();
begin
  for p : place_t do
    if p + 1 < line_count then
      line[p] := line[p + 1];
    end;
  end;
  line_count := line_count - 1;
  undefine line[line_count];
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for t : tag_t do
    request[t].held := false;
    request[t].sent := false;
    request[t].gen  := 0;
    undefine request[t].domain;
    undefine request[t].strict;
    free[t]         := true;
    allocated[t]    := false;
    done[t]         := false;
    undefine relaxed[t];
    undefine stored[t];
    complete[t]     := false;
    undefine context[t];
  end;
  for d : domain_t do
    undefine expected[d];
    expected_count[d] := 0;
    list_valid[d]     := false;
    undefine head[d];
    undefine tail[d];
    undefine tail_id[d];
    ready[d]          := false;
    busy[d]           := false;
    failed[d]         := false;
  end;
  for b : bank_t do
    for l : link_t do
      for s : slot_t do
        clear_slot(b, l, s);
      end;
      fill_slot[b][l] := 0;
      credit[l][b]    := SLOTS;
    end;
    candidate[b].valid := false;
    undefine candidate[b].tag;
    mask[b] := false;
  end;
  undefine line;
  line_count  := 0;
  faults_left := FAULTS;
  parity_left := PARITY_FAULTS;
end;

-- ============================================================================
-- Issue
-- ============================================================================

ruleset t : tag_t; d : domain_t; strict : boolean do
  rule "issue"
    free[t]
  ==>
  begin
    assert !request[t].held "tag issued while the host still holds it";
    assert !allocated[t] "tag allocated twice";

    request[t].held   := true;
    request[t].sent   := false;
    request[t].gen    := 1 - request[t].gen;
    request[t].domain := d;
    request[t].strict := strict;
    if strict then
      expected[d][expected_count[d]] := t;
      expected_count[d] := expected_count[d] + 1;
    end;

    free[t]      := false;
    allocated[t] := true;
    done[t]      := false;
    relaxed[t]   := !strict;
    kill_slots(t);

    if !strict then
      context[t].domain := d;
      context[t].strict := false;
      context[t].id     := request[t].gen;
      undefine context[t].next;
    elsif !list_valid[d] then
      list_valid[d] := true;
      head[d]       := t;
      tail[d]       := t;
      tail_id[d]    := request[t].gen;
      ready[d]      := false;
    else
      context[tail[d]].domain := d;
      context[tail[d]].strict := true;
      context[tail[d]].next   := t;
      context[tail[d]].id     := tail_id[d];
      tail[d]    := t;
      tail_id[d] := request[t].gen;
    end;
  end;
end;

-- ============================================================================
-- Completions from the fabric
-- ============================================================================

-- first beat: real, duplicate or spurious
ruleset l : link_t; t : tag_t do
  rule "first beat"
    !link_filling(l)
    & credit[l][bank_of(t)] > 0
    & ((request[t].held & !request[t].sent)
       | (request[t].held & request[t].sent & faults_left > 0)
       | (!request[t].held & faults_left > 0))
  ==>
  var b : bank_t;
      s : slot_t;
  begin
    b := bank_of(t);
    s := fill_slot[b][l];
    if FREE_SLOT then
      for i : slot_t do
        if slot[b][l][i].state = EMPTY then
          s := i;
        end;
      end;
    end;
    assert slot[b][l][s].state = EMPTY "first beat into a busy slot";

    if request[t].held & !request[t].sent then
      request[t].sent := true;
    else
      faults_left := faults_left - 1;
    end;

    credit[l][b] := credit[l][b] - 1;
    slot[b][l][s].state := FILLING;
    slot[b][l][s].tag   := t;
    slot[b][l][s].gen   := request[t].gen;
    slot[b][l][s].stale := false;
  end;
end;

-- last beat: line complete
ruleset l : link_t do
  rule "line complete"
    link_filling(l)
  ==>
  begin
    for b : bank_t do
      for s : slot_t do
        if slot[b][l][s].state = FILLING then
          slot[b][l][s].state := COMPLETE;
          if !FREE_SLOT then
            fill_slot[b][l] := (fill_slot[b][l] + 1) % SLOTS;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Bank line write, done notice and slot credit
-- ============================================================================

ruleset b : bank_t; l : link_t; s : slot_t do
  rule "line write"
    slot[b][l][s].state = COMPLETE
  ==>
  var t : tag_t;
  begin
    t := slot[b][l][s].tag;
    if slot[b][l][s].stale | !allocated[t] | done[t] then
      -- discarded as spurious or duplicate
    else
      done[t]   := true;
      stored[t] := slot[b][l][s].gen;
      if !relaxed[t] then
        assert request[t].held "notice for a tag the host does not hold";
        assert !complete[t] "strict tag completed twice";
        complete[t] := true;
      end;
    end;
    clear_slot(b, l, s);
    assert credit[l][b] < SLOTS "slot credit above the slot count";
    credit[l][b] := credit[l][b] + 1;
  end;
end;

-- ============================================================================
-- Ready flags
-- ============================================================================

ruleset d : domain_t do
  rule "ready"
    list_valid[d] & !busy[d] & !failed[d] & !ready[d] & complete[head[d]]
  ==>
  begin
    ready[d] := true;
  end;
end;

-- ============================================================================
-- Relaxed candidate
-- ============================================================================

ruleset b : bank_t; t : tag_t do
  rule "relaxed candidate"
    bank_of(t) = b & allocated[t] & done[t] & relaxed[t] & !read_pending(t)
    & !(candidate[b].valid & candidate[b].tag = t & !mask[b])
  ==>
  begin
    candidate[b].valid := true;
    candidate[b].tag   := t;
    mask[b]            := false;
  end;
end;

ruleset b : bank_t do
  rule "no relaxed candidate"
    candidate[b].valid
    & !exists t : tag_t do
        bank_of(t) = b & allocated[t] & done[t] & relaxed[t] & !read_pending(t)
      end
  ==>
  begin
    candidate[b].valid := false;
    undefine candidate[b].tag;
    mask[b] := false;
  end;
end;

-- ============================================================================
-- Retire grant
-- ============================================================================

ruleset d : domain_t; parity : boolean do
  rule "grant strict"
    ready[d] & line_count < QUEUE_CAP
    & (!parity | (parity_left > 0 & head[d] != tail[d]))
  ==>
  var h : tag_t;
  begin
    h := head[d];
    assert complete[h] "grant of a head that is not complete";
    complete[h] := false;
    ready[d]    := false;
    if h = tail[d] then
      push_line(h, tail_id[d], d, true, false);
      list_valid[d] := false;
      undefine head[d];
      undefine tail[d];
      undefine tail_id[d];
    elsif parity then
      parity_left := parity_left - 1;
      push_line(h, context[h].id, d, true, true);
      failed[d] := true;
    else
      assert context[h].strict & context[h].domain = d "context of another request";
      push_line(h, context[h].id, d, true, false);
      busy[d] := true;
    end;
  end;
end;

ruleset d : domain_t do
  rule "head advance"
    busy[d]
  ==>
  var h : tag_t;
  begin
    h := head[d];
    head[d] := context[h].next;
    undefine context[h];
    busy[d] := false;
  end;
end;

ruleset b : bank_t do
  rule "grant relaxed"
    candidate[b].valid & !mask[b] & line_count < QUEUE_CAP
  ==>
  var t : tag_t;
  begin
    t := candidate[b].tag;
    assert !context[t].strict "relaxed grant of a strict tag";
    push_line(t, context[t].id, context[t].domain, false, false);
    undefine context[t];
    mask[b] := true;
  end;
end;

-- ============================================================================
-- Bank line read
-- ============================================================================

rule "line read"
  exists p : place_t do p < line_count & !line[p].read end
==>
var first : place_t;
    t     : tag_t;
begin
  first := 0;
  while line[first].read do
    first := first + 1;
  end;
  t := line[first].tag;
  assert allocated[t] & done[t] "line read before its write";
  line[first].read := true;
  line[first].data := stored[t];
  allocated[t] := false;
  done[t]      := false;
  undefine relaxed[t];
  undefine stored[t];
  kill_slots(t);
end;

-- ============================================================================
-- Host output and tag free
-- ============================================================================

-- The head advance (two edges after the grant) always precedes the queue
-- write (three edges after it).
rule "host line handshake"
  line_count > 0 & line[0].read
  & !(line[0].strict & busy[line[0].domain] & head[line[0].domain] = line[0].tag)
==>
var t : tag_t;
    d : domain_t;
begin
  t := line[0].tag;
  d := line[0].domain;
  assert request[t].held "line delivered twice";
  assert line[0].data = request[t].gen "line carries another request's data";
  assert line[0].flagged | line[0].id = request[t].gen "line carries another request's host ID";
  assert request[t].strict = line[0].strict "line delivered in the wrong class";
  if line[0].strict then
    assert expected_count[d] > 0 & expected[d][0] = t "strict line out of issue order";
    for i : count_t do
      if i + 1 < expected_count[d] then
        expected[d][i] := expected[d][i + 1];
      end;
    end;
    expected_count[d] := expected_count[d] - 1;
    undefine expected[d][expected_count[d]];
  end;
  request[t].held := false;
  undefine request[t].domain;
  undefine request[t].strict;
  pop_line();
  assert !free[t] "free of a free tag";
  free[t] := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a held tag is not free"
  forall t : tag_t do request[t].held -> !free[t] end;

invariant "a tag is in one domain list at most"
  forall d : domain_t do forall e : domain_t do
    (d != e & list_valid[d] & list_valid[e] & !failed[d] & !failed[e])
    -> head[d] != head[e] & tail[d] != tail[e]
  end end;

invariant "a tag is granted once per issue"
  forall p : place_t do forall q : place_t do
    (p < q & q < line_count) -> line[p].tag != line[q].tag
  end end;

invariant "the list head is the oldest strict tag not granted"
  forall d : domain_t do
    (list_valid[d] & !busy[d] & !failed[d])
    -> (granted(d) < expected_count[d] & expected[d][granted(d)] = head[d])
  end;

invariant "the list tail is the newest strict tag"
  forall d : domain_t do
    (list_valid[d] & !failed[d]) -> expected[d][expected_count[d] - 1] = tail[d]
  end;

invariant "an empty list has every strict tag granted"
  forall d : domain_t do
    (!list_valid[d] & !failed[d]) -> expected_count[d] = granted(d)
  end;
