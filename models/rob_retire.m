-- ----------------------------------------------------------------------------
-- rob_retire.m : relaxed candidate picker under the retire grant
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANKS       : 2;
  BANK_TAGS   : 2;
  DOMAINS     : 1;
  TAGS        : BANKS * BANK_TAGS;

  -- Cycles the relaxed candidate of a bank is masked after its grant.
  MASK_CYCLES : 1;

  -- Release 1.1 picker, which holds its offer until the grant, else 1.0.
  HOLD_OFFER  : true;

  -- Round robin of the RTL, else any eligible requester.
  ROUND_ROBIN : true;

  -- Retire requesters, the domains and then the banks.
  REQUESTS    : DOMAINS + BANKS;

type
  tag_t     : 0..TAGS-1;
  bank_t    : 0..BANKS-1;
  mask_t    : 0..MASK_CYCLES;
  pointer_t : 0..BANK_TAGS-1;
  request_t : 0..REQUESTS-1;

  -- Wait counters saturate one above their bound.
  bank_wait_t  : 0..BANK_TAGS;
  grant_wait_t : 0..BANK_TAGS * REQUESTS;

  candidate_t : record
    valid : boolean;
    tag   : tag_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- bank tag state
  allocated  : array [tag_t] of boolean;
  done       : array [tag_t] of boolean;
  candidate  : array [bank_t] of candidate_t;
  pointer    : array [bank_t] of pointer_t;

  -- retire arbiter
  mask       : array [bank_t] of mask_t;
  grant      : candidate_t;
  last_grant : request_t;

  -- grants seen by a waiting relaxed line
  bank_wait  : array [tag_t] of bank_wait_t;
  grant_wait : array [tag_t] of grant_wait_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(t : tag_t) : bank_t;
begin
  return t / BANK_TAGS;
end;

function bank_eligible(b : bank_t) : boolean;
begin
  return candidate[b].valid & mask[b] = 0;
end;

-- place in the round robin, counted from the requester above the last grant
function rank(r : request_t) : request_t;
begin
  return (r + REQUESTS - last_grant - 1) % REQUESTS;
end;

-- A domain can be ready in any cycle, so the round robin can grant any
-- requester that no eligible bank precedes.
function round_robin_allows(r : request_t) : boolean;
begin
  return forall b : bank_t do
    rank(DOMAINS + b) < rank(r) -> !bank_eligible(b)
  end;
end;

-- written and not granted
function waiting(t : tag_t) : boolean;
begin
  return allocated[t] & done[t] & !(grant.valid & grant.tag = t);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for t : tag_t do
    allocated[t]  := false;
    done[t]       := false;
    bank_wait[t]  := 0;
    grant_wait[t] := 0;
  end;
  for b : bank_t do
    candidate[b].valid := false;
    undefine candidate[b].tag;
    pointer[b] := 0;
    mask[b]    := 0;
  end;
  grant.valid := false;
  undefine grant.tag;
  last_grant  := REQUESTS - 1;
end;

-- ============================================================================
-- Host and fabric, between two edges
-- ============================================================================

-- Relaxed issue of a tag that is neither held by a request nor in the
-- retire pipeline. Strict lines never become candidates, so a tag left
-- unissued also stands for a strict line of the bank.
ruleset t : tag_t do
  rule "issue"
    !allocated[t]
  ==>
  begin
    allocated[t] := true;
    done[t]      := false;
  end;
end;

-- Any number of lines per bank between two edges, at any delay after the
-- issue, covering the slots, the write arbiter and bank reads.
ruleset t : tag_t do
  rule "line write"
    allocated[t] & !done[t]
  ==>
  begin
    done[t] := true;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- pick : retire arbiter choice (domains, then banks, then none). The grant
-- can be withheld in any cycle, as by a full output queue.
ruleset pick : 0..REQUESTS do
  rule "clock"
    pick = REQUESTS
    | (pick < DOMAINS & (!ROUND_ROBIN | round_robin_allows(pick)))
    | (pick >= DOMAINS & pick < REQUESTS & bank_eligible(pick - DOMAINS)
       & (!ROUND_ROBIN | round_robin_allows(pick)))
  ==>
  var
    n_candidate : array [bank_t] of candidate_t;
    n_mask      : array [bank_t] of mask_t;
    n_grant     : candidate_t;
    relaxed     : boolean;
    h           : tag_t;
    found       : boolean;
    place       : pointer_t;
    chosen      : pointer_t;
    bank_tag    : tag_t;
  begin
    n_mask := mask;
    undefine n_grant;
    n_grant.valid := false;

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
          if !found & allocated[bank_tag] & done[bank_tag] then
            found  := true;
            chosen := place;
          end;
        end;

        n_candidate[b].valid := false;
        undefine n_candidate[b].tag;
        if found then
          bank_tag   := b * BANK_TAGS + chosen;
          pointer[b] := (chosen + 1) % BANK_TAGS;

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
    -- G+1: retire clears the bank tag state
    -- ------------------------------------------------------------------------
    if grant.valid then
      allocated[grant.tag] := false;
      done[grant.tag]      := false;
    end;

    -- ------------------------------------------------------------------------
    -- G: retire grant
    -- ------------------------------------------------------------------------
    -- A domain grant retires a strict tag, which no bank offers, so the
    -- grant register holds no tag of the model.
    relaxed := pick >= DOMAINS & pick < REQUESTS;
    if relaxed then
      h := candidate[pick - DOMAINS].tag;
      assert !(grant.valid & grant.tag = h) "relaxed tag granted twice";
      n_grant.valid := true;
      n_grant.tag   := h;
      n_mask[pick - DOMAINS] := MASK_CYCLES;
    end;

    -- ------------------------------------------------------------------------
    -- Wait counters
    -- ------------------------------------------------------------------------
    if pick < REQUESTS then
      if ROUND_ROBIN then
        last_grant := pick;
      end;
      if relaxed then
        bank_wait[h]  := 0;
        grant_wait[h] := 0;
      end;
      for t : tag_t do
        if waiting(t) & !(relaxed & t = h) then
          if grant_wait[t] < BANK_TAGS * REQUESTS then
            grant_wait[t] := grant_wait[t] + 1;
          end;
          if relaxed & bank_wait[t] < BANK_TAGS then
            if bank_of(h) = bank_of(t) then
              bank_wait[t] := bank_wait[t] + 1;
            end;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Registers
    -- ------------------------------------------------------------------------
    candidate := n_candidate;
    mask      := n_mask;
    grant     := n_grant;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a relaxed candidate is a written tag of its bank, granted only while masked"
  forall b : bank_t do
    candidate[b].valid
    -> bank_of(candidate[b].tag) = b
       & allocated[candidate[b].tag] & done[candidate[b].tag]
       & ((grant.valid & grant.tag = candidate[b].tag) -> mask[b] > 0)
  end;

invariant "a relaxed line waits for at most BANK_TAGS - 1 grants of its bank"
  forall t : tag_t do bank_wait[t] <= BANK_TAGS - 1 end;

-- Any-eligible arbitration can starve a requester, so this bound needs the round robin.
invariant "a relaxed line waits for at most BANK_TAGS x REQUESTS - 1 grants"
  ROUND_ROBIN -> forall t : tag_t do grant_wait[t] <= BANK_TAGS * REQUESTS - 1 end;

liveness "every written relaxed line can still be granted"
  forall t : tag_t do !waiting(t) end;
