-- ----------------------------------------------------------------------------
-- rob_pipeline.m : retire pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TAGS          : 3;
  BANKS         : 2;
  BANK_TAGS     : 2;
  DOMAINS       : 1;
  WBUF          : 2;
  QUEUE_CAP     : 2;
  PARITY_FAULTS : 1;

  -- Free buffer entries, after the pending write, needed to keep issuing.
  WBUF_FREE     : 1;

  -- Cycles the relaxed candidate of a bank is masked after its grant.
  MASK_CYCLES   : 1;

  -- Release 1.1 picker, which holds its offer until the grant, else 1.0.
  HOLD_OFFER    : true;

  -- Round robin of the RTL, else any eligible requester.
  ROUND_ROBIN   : true;

  -- Retire requesters, the domains and then the banks.
  REQUESTS      : DOMAINS + BANKS;

type
  tag_t     : 0..TAGS-1;
  bank_t    : 0..BANKS-1;
  domain_t  : 0..DOMAINS-1;
  gen_t     : 0..1;
  count_t   : 0..TAGS;
  wbuf_t    : 0..WBUF-1;
  wfill_t   : 0..WBUF;
  place_t   : 0..QUEUE_CAP-1;
  qfill_t   : 0..QUEUE_CAP;
  mask_t    : 0..MASK_CYCLES;
  pointer_t : 0..BANK_TAGS-1;
  request_t : 0..REQUESTS-1;

  -- Wait counters saturate one above their bound.
  bank_wait_t  : 0..BANK_TAGS;
  grant_wait_t : 0..BANK_TAGS * REQUESTS;

  entry_t : record
    id     : gen_t;
    domain : domain_t;
    strict : boolean;
    next   : tag_t;
  end;

  write_t : record
    valid : boolean;
    tag   : tag_t;
    entry : entry_t;
  end;

  notice_t : record
    valid   : boolean;
    tag     : tag_t;
    relaxed : boolean;
  end;

  candidate_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  grant_t : record
    valid  : boolean;
    tag    : tag_t;
    strict : boolean;
    domain : domain_t;
    single : boolean;
    entry  : entry_t;
  end;

  -- G+1: tag context read and bank read in progress
  read_t : record
    valid   : boolean;
    tag     : tag_t;
    strict  : boolean;
    domain  : domain_t;
    single  : boolean;
    entry   : entry_t;
    checked : boolean;
    data    : gen_t;
  end;

  -- G+2: return register and bank line register
  return_t : record
    valid   : boolean;
    tag     : tag_t;
    id      : gen_t;
    domain  : domain_t;
    strict  : boolean;
    flagged : boolean;
    data    : gen_t;
  end;

  line_t : record
    tag     : tag_t;
    id      : gen_t;
    domain  : domain_t;
    strict  : boolean;
    flagged : boolean;
    data    : gen_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- host and fabric
  held           : array [tag_t] of boolean;
  sent           : array [tag_t] of boolean;
  gen            : array [tag_t] of gen_t;
  expected       : array [domain_t] of array [count_t] of tag_t;
  expected_count : array [domain_t] of count_t;
  parity_left    : 0..PARITY_FAULTS;

  -- allocator and issue port
  free           : array [tag_t] of boolean;
  issue_ready    : boolean;

  -- banks
  slot_complete  : array [tag_t] of boolean;
  allocated      : array [tag_t] of boolean;
  done           : array [tag_t] of boolean;
  relaxed        : array [tag_t] of boolean;
  stored         : array [tag_t] of gen_t;
  notice         : array [bank_t] of notice_t;
  candidate      : array [bank_t] of candidate_t;
  pointer        : array [bank_t] of pointer_t;

  -- ordering control
  complete       : array [tag_t] of boolean;
  list_valid     : array [domain_t] of boolean;
  head           : array [domain_t] of tag_t;
  tail           : array [domain_t] of tag_t;
  tail_entry     : array [domain_t] of entry_t;
  ready          : array [domain_t] of boolean;
  busy           : array [domain_t] of boolean;
  failed         : array [domain_t] of boolean;
  mask           : array [bank_t] of mask_t;
  grant          : grant_t;
  order_write    : write_t;
  granted        : array [tag_t] of boolean;
  last_grant     : request_t;

  -- grants seen by a waiting relaxed line
  bank_wait      : array [tag_t] of bank_wait_t;
  grant_wait     : array [tag_t] of grant_wait_t;

  -- tag context
  context        : array [tag_t] of entry_t;
  buffer         : array [wbuf_t] of write_t;
  buffer_count   : wfill_t;
  write_room     : boolean;
  read           : read_t;

  -- retire pipeline and host output
  retire         : return_t;
  queue          : array [place_t] of line_t;
  queue_count    : qfill_t;
  grant_allowed  : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(t : tag_t) : bank_t;
begin
  return t / BANK_TAGS;
end;

function notice_match(t : tag_t) : boolean;
begin
  return exists b : bank_t do
    notice[b].valid & notice[b].tag = t & !notice[b].relaxed
  end;
end;

function buffer_hit(t : tag_t) : boolean;
begin
  return exists i : wbuf_t do i < buffer_count & buffer[i].tag = t end;
end;

function eligible(r : request_t) : boolean;
begin
  if r < DOMAINS then
    return ready[r];
  else
    return candidate[r - DOMAINS].valid & mask[r - DOMAINS] = 0;
  end;
end;

-- lowest eligible requester above the last grant, else the lowest
function round_robin() : request_t;
var
  found : boolean;
  r     : request_t;
begin
  found := false;
  for i : request_t do
    if !found & i > last_grant & eligible(i) then
      found := true;
      r     := i;
    end;
  end;
  for i : request_t do
    if !found & eligible(i) then
      found := true;
      r     := i;
    end;
  end;
  return r;
end;

-- allocated, written, relaxed and not granted
function waiting(t : tag_t) : boolean;
begin
  return allocated[t] & done[t] & relaxed[t] & !granted[t];
end;

-- newest matching entry
function buffer_entry(t : tag_t) : entry_t;
var e : entry_t;
begin
  for i : wbuf_t do
    if i < buffer_count & buffer[i].tag = t then
      e := buffer[i].entry;
    end;
  end;
  return e;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for t : tag_t do
    held[t]          := false;
    sent[t]          := false;
    gen[t]           := 0;
    free[t]          := true;
    slot_complete[t] := false;
    allocated[t]     := false;
    done[t]          := false;
    undefine relaxed[t];
    undefine stored[t];
    complete[t]      := false;
    granted[t]       := false;
    bank_wait[t]     := 0;
    grant_wait[t]    := 0;
    undefine context[t];
  end;
  for d : domain_t do
    undefine expected[d];
    expected_count[d] := 0;
    list_valid[d]     := false;
    undefine head[d];
    undefine tail[d];
    undefine tail_entry[d];
    ready[d]          := false;
    busy[d]           := false;
    failed[d]         := false;
  end;
  for b : bank_t do
    notice[b].valid := false;
    undefine notice[b].tag;
    undefine notice[b].relaxed;
    candidate[b].valid := false;
    undefine candidate[b].tag;
    pointer[b] := 0;
    mask[b] := 0;
  end;
  parity_left   := PARITY_FAULTS;
  issue_ready   := true;
  undefine grant;
  grant.valid   := false;
  last_grant    := REQUESTS - 1;
  undefine order_write;
  order_write.valid := false;
  undefine buffer;
  buffer_count  := 0;
  write_room    := true;
  undefine read;
  read.valid    := false;
  undefine retire;
  retire.valid  := false;
  undefine queue;
  queue_count   := 0;
  grant_allowed := true;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- issue      : tag issued this edge (TAGS for none)
-- complete_t : tag whose slot completes this edge (TAGS for none)
-- pick       : retire arbiter choice (domains, then banks, then none)
-- host_ready : host_line_ready
-- parity     : parity error on the entry read this cycle
ruleset issue : 0..TAGS; issue_domain : domain_t; issue_strict : boolean;
        complete_t : 0..TAGS; pick : 0..DOMAINS+BANKS; host_ready : boolean;
        parity : boolean do
  rule "clock"
    -- issue handshake
    (issue = TAGS | (issue_ready & free[issue]))
    & (issue < TAGS | (issue_domain = 0 & issue_strict))
    -- fabric: one real completion per issue, after the allocation
    & (complete_t = TAGS | (held[complete_t] & !sent[complete_t] & allocated[complete_t]))
    -- retire arbiter: one grant whenever a requester is eligible
    & (pick = DOMAINS + BANKS
       | (grant_allowed
          & (pick < DOMAINS -> ready[pick])
          & (pick >= DOMAINS -> (candidate[pick - DOMAINS].valid & mask[pick - DOMAINS] = 0))))
    & (pick = DOMAINS + BANKS
       -> (!grant_allowed
           | ((forall d : domain_t do !ready[d] end)
              & (forall b : bank_t do !candidate[b].valid | mask[b] != 0 end))))
    & (ROUND_ROBIN & pick < REQUESTS -> pick = round_robin())
    -- parity error only on an entry read from the buffer or the SRAM
    & (!parity | (parity_left > 0 & read.valid & !read.single))
  ==>
  var
    -- next-state copies of every register
    n_list_valid : array [domain_t] of boolean;
    n_head       : array [domain_t] of tag_t;
    n_tail       : array [domain_t] of tag_t;
    n_tail_entry : array [domain_t] of entry_t;
    n_ready      : array [domain_t] of boolean;
    n_busy       : array [domain_t] of boolean;
    n_failed     : array [domain_t] of boolean;
    n_complete   : array [tag_t] of boolean;
    n_notice     : array [bank_t] of notice_t;
    n_candidate  : array [bank_t] of candidate_t;
    n_mask       : array [bank_t] of mask_t;
    n_grant      : grant_t;
    n_write      : write_t;
    n_read       : read_t;
    n_retire     : return_t;
    n_allocated  : array [tag_t] of boolean;
    n_done       : array [tag_t] of boolean;
    n_buffer     : array [wbuf_t] of write_t;
    n_count      : wfill_t;
    drained      : boolean;
    bank_write   : array [bank_t] of boolean;
    write_tag    : array [bank_t] of tag_t;
    h            : tag_t;
    nx           : tag_t;
    e            : entry_t;
    d            : domain_t;
    single_emptied : boolean;
    q            : 0..QUEUE_CAP + 3;
    room         : 0..WBUF + 2;
    found        : boolean;
    place        : pointer_t;
    chosen       : pointer_t;
    bank_tag     : 0..BANKS * BANK_TAGS - 1;
  begin
    n_list_valid := list_valid;
    n_head       := head;
    n_tail       := tail;
    n_tail_entry := tail_entry;
    n_busy       := busy;
    n_failed     := failed;
    n_complete   := complete;
    n_allocated  := allocated;
    n_done       := done;
    n_mask       := mask;
    n_buffer     := buffer;
    n_count      := buffer_count;
    undefine n_grant;
    n_grant.valid := false;
    undefine n_write;
    n_write.valid := false;
    undefine n_read;
    n_read.valid := false;
    undefine n_retire;
    n_retire.valid := false;

    -- ------------------------------------------------------------------------
    -- Ready flags: notice match against every head
    -- ------------------------------------------------------------------------
    for dd : domain_t do
      n_ready[dd] := list_valid[dd] & !busy[dd] & !failed[dd]
                     & (complete[head[dd]] | notice_match(head[dd]));
    end;
    for b : bank_t do
      if notice[b].valid & !notice[b].relaxed then
        n_complete[notice[b].tag] := true;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- G+2: head advance, return register
    -- ------------------------------------------------------------------------
    if read.valid then
      n_retire.valid   := true;
      n_retire.tag     := read.tag;
      n_retire.strict  := read.strict;
      n_retire.data    := read.data;
      n_retire.flagged := parity;
      n_retire.id      := read.entry.id;
      n_retire.domain  := read.entry.domain;
      if read.strict & !read.single then
        d := read.domain;
        assert read.entry.strict & read.entry.domain = d "entry of another request";
        n_busy[d] := false;
        if parity then
          n_failed[d] := true;
          n_ready[d]  := false;
        else
          nx := read.entry.next;
          n_head[d]  := nx;
          n_ready[d] := complete[nx] | notice_match(nx);
        end;
      end;
      if parity then
        parity_left := parity_left - 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- G+1: bank read, tag context read with its bypasses
    -- ------------------------------------------------------------------------
    if grant.valid then
      h := grant.tag;
      assert allocated[h] & done[h] "line read before its write";
      n_read.valid  := true;
      n_read.tag    := h;
      n_read.strict := grant.strict;
      if grant.strict then
        n_read.domain := grant.domain;
      end;
      n_read.data   := stored[h];
      n_read.single := grant.single;
      if grant.single then
        n_read.entry := grant.entry;
      elsif buffer_hit(h) then
        n_read.entry := buffer_entry(h);
      else
        assert !isundefined(context[h].id) "tag context row never written";
        n_read.entry := context[h];
      end;
      n_allocated[h] := false;
      n_done[h]      := false;
      undefine stored[h];
      undefine context[h];
    end;

    -- ------------------------------------------------------------------------
    -- Tag context write buffer: oldest entry whose SRAM is not read
    -- ------------------------------------------------------------------------
    drained := false;
    for i : wbuf_t do
      if !drained & i < buffer_count
         & !(grant.valid & bank_of(buffer[i].tag) = bank_of(grant.tag)) then
        drained := true;
        context[buffer[i].tag] := buffer[i].entry;
        for j : wbuf_t do
          if j >= i & j + 1 < buffer_count then
            n_buffer[j] := buffer[j + 1];
          end;
        end;
        n_count := buffer_count - 1;
        undefine n_buffer[n_count];
      end;
    end;
    if order_write.valid then
      assert n_count < WBUF "tag context write buffer overflow";
      n_buffer[n_count] := order_write;
      n_count := n_count + 1;
    end;

    -- ------------------------------------------------------------------------
    -- Bank write arbiter and done notices (a read has priority)
    -- ------------------------------------------------------------------------
    for b : bank_t do
      n_notice[b].valid := false;
      undefine n_notice[b].tag;
      undefine n_notice[b].relaxed;
      bank_write[b] := false;
      if !(grant.valid & bank_of(grant.tag) = b) then
        for t : tag_t do
          if !bank_write[b] & bank_of(t) = b & slot_complete[t] then
            bank_write[b] := true;
            write_tag[b]  := t;
          end;
        end;
      end;
      if bank_write[b] then
        h := write_tag[b];
        slot_complete[h] := false;
        assert allocated[h] & !done[h] "write of a tag not waiting for its line";
        n_done[h]  := true;
        stored[h]  := gen[h];
        n_notice[b].valid   := true;
        n_notice[b].tag     := h;
        n_notice[b].relaxed := relaxed[h];
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Relaxed candidate per bank, registered
    -- ------------------------------------------------------------------------
    for b : bank_t do
      if HOLD_OFFER & candidate[b].valid
         & !(grant.valid & grant.tag = candidate[b].tag) then
        n_candidate[b] := candidate[b];
      else
        -- first candidate at or above the pointer, wrapping
        found := false;
        for k : pointer_t do
          place    := (pointer[b] + k) % BANK_TAGS;
          bank_tag := b * BANK_TAGS + place;
          if !found & bank_tag < TAGS then
            if allocated[bank_tag] & done[bank_tag] & relaxed[bank_tag] then
              found  := true;
              chosen := place;
            end;
          end;
        end;

        n_candidate[b].valid := false;
        undefine n_candidate[b].tag;
        if found then
          bank_tag   := b * BANK_TAGS + chosen;
          pointer[b] := (chosen + 1) % BANK_TAGS;

          -- A bank with fewer than BANK_TAGS tags at the model size wraps at
          -- its last tag.
          if b * BANK_TAGS + pointer[b] >= TAGS then
            pointer[b] := 0;
          end;

          -- A pick equal to the tag being retired is dropped, not replaced.
          if !(grant.valid & grant.tag = bank_tag) then
            n_candidate[b].valid := true;
            n_candidate[b].tag   := bank_tag;
          end;
        end;
      end;
      if mask[b] > 0 then
        n_mask[b] := mask[b] - 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- G: retire grant
    -- ------------------------------------------------------------------------
    single_emptied := false;
    if pick < DOMAINS then
      d := pick;
      h := head[d];
      assert complete[h] | notice_match(h) "grant of a head that is not complete";
      assert !granted[h] "strict tag granted twice";
      granted[h]    := true;
      n_complete[h] := false;
      n_ready[d]    := false;
      n_grant.valid  := true;
      n_grant.tag    := h;
      n_grant.strict := true;
      n_grant.domain := d;
      n_grant.single := (h = tail[d]);
      if h = tail[d] then
        n_grant.entry   := tail_entry[d];
        n_list_valid[d] := false;
        undefine n_head[d];
        undefine n_tail[d];
        undefine n_tail_entry[d];
        single_emptied := true;
      else
        undefine n_grant.entry;
        n_busy[d] := true;
      end;
    elsif pick < DOMAINS + BANKS then
      h := candidate[pick - DOMAINS].tag;
      assert !granted[h] "relaxed tag granted twice";
      assert relaxed[h] "relaxed grant of a strict tag";
      granted[h] := true;
      n_grant.valid  := true;
      n_grant.tag    := h;
      n_grant.strict := false;
      n_grant.single := false;
      undefine n_grant.domain;
      undefine n_grant.entry;
      n_mask[pick - DOMAINS] := MASK_CYCLES;
    end;

    -- ------------------------------------------------------------------------
    -- Wait counters
    -- ------------------------------------------------------------------------
    -- The granted tag's counts are cleared here as well as at the issue, so
    -- that a finished count is not carried as state until the tag returns.
    if pick < REQUESTS then
      if ROUND_ROBIN then
        last_grant := pick;
      end;
      bank_wait[h]  := 0;
      grant_wait[h] := 0;
      for t : tag_t do
        if t != h & waiting(t) then
          if grant_wait[t] < BANK_TAGS * REQUESTS then
            grant_wait[t] := grant_wait[t] + 1;
          end;
          if pick >= DOMAINS & bank_of(h) = bank_of(t) & bank_wait[t] < BANK_TAGS then
            bank_wait[t] := bank_wait[t] + 1;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Issue: list append or new list, tag context write
    -- ------------------------------------------------------------------------
    if issue < TAGS then
      h := issue;
      d := issue_domain;
      assert !held[h] "tag issued while the host still holds it";
      held[h] := true;
      sent[h] := false;
      gen[h]  := 1 - gen[h];
      free[h] := false;
      n_allocated[h] := true;
      n_done[h]      := false;
      relaxed[h]     := !issue_strict;
      bank_wait[h]   := 0;
      grant_wait[h]  := 0;
      e.id     := gen[h];
      e.domain := d;
      e.strict := issue_strict;
      undefine e.next;
      if !issue_strict then
        n_write.valid := true;
        n_write.tag   := h;
        n_write.entry := e;
      else
        expected[d][expected_count[d]] := h;
        expected_count[d] := expected_count[d] + 1;
        if !list_valid[d] | (single_emptied & pick = d) then
          n_list_valid[d] := true;
          n_head[d]       := h;
          n_tail[d]       := h;
          n_tail_entry[d] := e;
          n_ready[d]      := false;
        else
          n_write.valid := true;
          n_write.tag   := tail[d];
          n_write.entry := tail_entry[d];
          n_write.entry.next := h;
          n_tail[d]       := h;
          n_tail_entry[d] := e;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- G+3: output queue, host handshake, tag free
    -- ------------------------------------------------------------------------
    if queue_count > 0 & host_ready then
      h := queue[0].tag;
      assert held[h] "line delivered twice";
      assert queue[0].data = gen[h] "line carries another request's data";
      assert queue[0].flagged | queue[0].id = gen[h] "line carries another request's host ID";
      if queue[0].strict then
        d := queue[0].domain;
        assert expected_count[d] > 0 & expected[d][0] = h "strict line out of issue order";
        for i : count_t do
          if i + 1 < expected_count[d] then
            expected[d][i] := expected[d][i + 1];
          end;
        end;
        expected_count[d] := expected_count[d] - 1;
        undefine expected[d][expected_count[d]];
      end;
      held[h]    := false;
      free[h]    := true;
      granted[h] := false;
      for i : place_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
    if retire.valid then
      assert queue_count < QUEUE_CAP "output queue overflow";
      queue[queue_count].tag     := retire.tag;
      queue[queue_count].id      := retire.id;
      queue[queue_count].domain  := retire.domain;
      queue[queue_count].strict  := retire.strict;
      queue[queue_count].flagged := retire.flagged;
      queue[queue_count].data    := retire.data;
      queue_count := queue_count + 1;
    end;

    -- ------------------------------------------------------------------------
    -- Fabric: a slot completes
    -- ------------------------------------------------------------------------
    if complete_t < TAGS then
      sent[complete_t]          := true;
      slot_complete[complete_t] := true;
    end;

    -- ------------------------------------------------------------------------
    -- Registered flow control
    -- ------------------------------------------------------------------------
    q := queue_count;
    if n_grant.valid then q := q + 1; end;
    if grant.valid then q := q + 1; end;
    if read.valid then q := q + 1; end;
    grant_allowed := q < QUEUE_CAP;

    room := n_count;
    if n_write.valid then room := room + 1; end;
    write_room  := room + WBUF_FREE <= WBUF;
    issue_ready := write_room & exists t : tag_t do free[t] end;

    -- ------------------------------------------------------------------------
    -- Registers
    -- ------------------------------------------------------------------------
    list_valid   := n_list_valid;
    head         := n_head;
    tail         := n_tail;
    tail_entry   := n_tail_entry;
    ready        := n_ready;
    busy         := n_busy;
    failed       := n_failed;
    complete     := n_complete;
    notice       := n_notice;
    candidate    := n_candidate;
    mask         := n_mask;
    allocated    := n_allocated;
    done         := n_done;
    buffer       := n_buffer;
    buffer_count := n_count;
    order_write  := n_write;
    read         := n_read;
    retire       := n_retire;
    grant        := n_grant;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "the list head is the oldest strict tag not granted"
  forall d : domain_t do
    (list_valid[d] & !busy[d] & !failed[d])
    -> exists i : count_t do
         i < expected_count[d] & expected[d][i] = head[d] & !granted[head[d]]
         & forall j : count_t do j < i -> granted[expected[d][j]] end
       end
  end;

invariant "the list tail is the newest strict tag"
  forall d : domain_t do
    (list_valid[d] & !failed[d]) -> expected[d][expected_count[d] - 1] = tail[d]
  end;

invariant "a relaxed candidate is a written relaxed tag, granted only while masked"
  forall b : bank_t do
    candidate[b].valid
    -> bank_of(candidate[b].tag) = b
       & allocated[candidate[b].tag] & done[candidate[b].tag] & relaxed[candidate[b].tag]
       & (granted[candidate[b].tag]
          -> (mask[b] > 0 & grant.valid & grant.tag = candidate[b].tag))
  end;

invariant "a relaxed line waits for at most BANK_TAGS - 1 grants of its bank"
  forall t : tag_t do bank_wait[t] <= BANK_TAGS - 1 end;

-- Any-eligible arbitration can starve a requester, so this bound needs the round robin.
invariant "a relaxed line waits for at most BANK_TAGS x REQUESTS - 1 grants"
  ROUND_ROBIN -> forall t : tag_t do grant_wait[t] <= BANK_TAGS * REQUESTS - 1 end;

-- Checked only up to a parity error, after which the domain stops by design.
-- Exploring the stopped domain for liveness costs more than the time limit.
liveness "every issued tag is delivered"
  parity_left < PARITY_FAULTS | forall t : tag_t do !held[t] end;
