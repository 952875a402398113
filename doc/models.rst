==============================
Timpanogos-ROB Ordering Models
==============================

1. Scope
========

The ordering protocol of the reorder buffer and its retire pipeline are checked
by three Murphi models before the ordering RTL is final. The models are listed
in the following table.

==============  =========================  =====================================
Model           Source                     Contents
==============  =========================  =====================================
message model   ``models/rob_protocol.m``  every message that changes the owner
                                           or the state of a tag, one rule per
                                           message
pipeline model  ``models/rob_pipeline.m``  ordering control, bank tag state, tag
                                           context and host output queue, with
                                           every register of the retire path,
                                           one clock edge per rule
retire model    ``models/rob_retire.m``    relaxed candidate picker of every
                                           bank and the retire arbiter alone,
                                           one clock edge per rule
==============  =========================  =====================================

The properties in the following table are checked by the models named in its
last column.

====  ==========  ===============================================  ================
No.   Property    Check                                            Models
====  ==========  ===============================================  ================
P1    Ownership   a tag is issued only when no request holds it,   message,
                  and is granted at most once per issue            pipeline
P2    Data        every delivered line carries the data and host   message,
                  ID of the request that holds its tag             pipeline
P3    Order       strict lines leave in issue order within their   message,
                  domain, and the list head is always the oldest   pipeline
                  strict tag not granted
P4    Deadlock    no reachable state is stuck (message model),     all three
                  every issued tag can still be delivered
                  (pipeline model), and every written relaxed
                  line can still be granted (retire model)
P5    Wait        a ready relaxed line is granted within a fixed   pipeline,
                  number of grants (section 3.2)                   retire
====  ==========  ===============================================  ================

The message model also asserts wherever a message arrives in a state that does
not expect it (section 2). The retire model keeps only the parts of the RTL
that decide which relaxed line is offered and granted, and runs at a size at
which the picker of release 1.0 breaks the bank bound. It is the model that
shows the bank bound (section 3).

1.1 Pipeline model
------------------

The pipeline model checks P1 to P4 cycle by cycle. Its assertions also cover
the head advance of a domain list, the tail bypass of a single-entry domain,
the write buffer hits and overflow, the output queue overflow and the stop of a
domain after a parity error. It holds both wait bounds and the candidate
invariant of section 3.2.

One rule is one clock edge. Its parameters are the inputs of that cycle: the
issue handshake (tag, domain, class), the slot that completes, the choice of
the retire arbiter, ``host_line_ready`` and a parity error on the entry being
read. The arbiter grants whenever a requester is eligible. With
``ROUND_ROBIN`` the choice is that of the RTL, and otherwise any eligible
requester can be chosen, which covers every grant order. The registers follow
the edge numbering of the retire grant (G) in the following table.

======  ==================================================================
Edge    Registers loaded
======  ==================================================================
W       bank line write, done flag, done notice register (no read in the
        bank this cycle)
W+1     complete bit and ready flag from the notice match, relaxed
        candidate register and bank pointer
G       grant register and retire request; complete bit and ready flag
        cleared; tail bypass register when head equals tail (the domain is
        emptied, a same-cycle strict issue starts a new list); busy flag
        otherwise; relaxed mask of the bank
G+1     bank SRAM read, tag context read: tail bypass, then newest write
        buffer hit, then SRAM row; allocated and done flags cleared
G+2     head advance with ``complete[next]`` or a notice match in the same
        cycle; failed flag on a parity error; return register
G+3     output queue
I       issue handshake; tag context write register (previous tail with
        its next tag, or the relaxed entry)
I+1     write enters the tag context buffer
======  ==================================================================

The write buffer writes its oldest entry whose SRAM is not being read in the
cycle. A bank read has priority over the bank write. The grant is issued only
when the output queue, counting the lines in flight, has a free place, and
that flag is registered from the next-state count. The issue port is closed
unless ``WBUF_FREE`` buffer entries stay free after the pending write.
No other stall or bypass is modelled.

The picker and the round robin are those of section 3.2, with two differences.
A pick must also be a relaxed tag, and a domain is eligible only when its ready
flag is set. The wait counters of a tag are cleared at its issue and at its
grant. The bank counter counts the grants of other relaxed tags of its bank,
and the all-grant counter counts the grants of every other tag.

1.2 Pipeline model sizes
------------------------

The pipeline model is run at the sizes in the following table.

==============  =====  =======================================================
Constant        Value  Full design
==============  =====  =======================================================
TAGS            3      1,024
BANKS           2      4
BANK_TAGS       2      256 (two tags in bank 0, one in bank 1)
DOMAINS         1      16 to 64
WBUF            2      4
QUEUE_CAP       2      5
PARITY_FAULTS   1      none expected
WBUF_FREE       1      set by the RTL
MASK_CYCLES     1      1
HOLD_OFFER      true   release 1.1
ROUND_ROBIN     true   round robin of the RTL
==============  =====  =======================================================

One domain is modelled, since domains share only the arbiter and the output
queue, and a relaxed line in either bank already competes with the domain for
both. Four tags and a queue of three ran past the time limit. The liveness
property is checked only up to the first parity error, after which the stopped
domain holds its tags by design. Bank 1 holds one tag at this size, so its
pointer wraps at that tag and stays at 0. The link side is reduced to one
completed slot per cycle with no duplicates, which the message model covers.
The issue port is closed from one register stage, while the RTL has two
(``write_room`` and ``host_issue_ready``), so the RTL needs one more entry of
margin than the model. With no free entry required (``WBUF_FREE`` 0) the model
still found no overflow at its size, so the margin is not established by the
model.

The wait bounds of the pipeline model are weak at this size. Three tags cannot
keep the arbiter busy while the other relaxed line of a bank is granted,
delivered, issued and written again, so the picker of release 1.0 passes the
pipeline model here, as it does with one bank of three tags (section 4). Its
lost offer needs a fourth tag (section 5.5). The all-grant count reaches 2 at
most, against its bound of 5, while the bank count reaches its bound of 1.
With four tags the held offer met every invariant in the first 77 million
states, but that run was stopped after 40 minutes, so the pipeline model does
not prove the bounds at four tags. The bank bound is shown by the retire model,
which fails the picker of release 1.0 at its own size (section 3.5).

2. Message model
================

2.1 Messages
------------

Each message of the protocol is one rule, as listed in the following table.

=====================  =====================================================
Rule                   Message
=====================  =====================================================
issue                  host issue handshake, allocation in the bank, list
                       append or new list, tag context write
first beat             first beat of a completion into a slot, takes a slot
                       credit (real, duplicate or spurious)
line complete          last beat, the slot becomes complete
line write             bank write arbiter: write and done notice, or discard
                       as spurious or duplicate, slot credit returned
ready                  ready flag of a domain whose head is complete
relaxed candidate      registered relaxed candidate of a bank
grant strict           retire grant of a domain head (tail flops or tag
                       context entry)
head advance           next head from the tag context entry
grant relaxed          retire grant of a bank's relaxed candidate, with mask
line read              bank read of the granted line, tag state cleared
host line handshake    delivery to the host, tag returned to the allocator
=====================  =====================================================

2.2 Sizes
---------

The model is run at the sizes in the following table. Three tags over two banks
is the smallest size at which two tags share a bank and a third goes to the
other, so that a domain list, a relaxed line and a slot collision can all occur
in one run.

==============  =====  =======================================================
Constant        Value  Full design
==============  =====  =======================================================
TAGS            3      1,024
BANKS           2      4 (two tags in bank 0, one in bank 1)
DOMAINS         2      16 to 64
LINKS           1      4
SLOTS           2      2 per link per bank
QUEUE_CAP       2      5
FAULTS          1      one spurious or duplicate completion per run
==============  =====  =======================================================

2.3 Left out
------------

The done notice is merged into the line write, because its one-cycle delay is
covered by the pipeline model. Only one link is modelled: completions from
several links meet only at the slot arbiter of a bank, which one link with two
slots per bank already exercises. The RX FIFO and link credits are left out,
since a link that sees ready low loses no beat. Parity errors are left to the
pipeline model. Deadlock is checked as a stuck state only (every rule disabled
while a tag is held). An AG EF liveness check of every tag ran past the time
limit at this size and was removed.

3. Retire model
===============

3.1 Timing
----------

The retire model steps the relaxed candidate picker of every bank and the
retire arbiter one clock edge at a time. The ``clock`` rule is one edge, and
its parameter is the choice of the arbiter. The issue of a tag and the write
of its line are rules of their own, which fire between two edges in any number
and order, so that each takes effect at the next edge. The registers follow
the edge numbering of the retire grant (G) in the following table.

======  ==================================================================
Edge    Registers loaded
======  ==================================================================
I       allocated flag of the issued tag (``issue`` rule)
W       done flag of the written tag (``line write`` rule)
G       grant register, arbiter priority, relaxed mask of the granted bank
G+1     retire request, which clears the allocated and done flags of the
        granted tag
======  ==================================================================

At every edge each bank also loads its candidate register and pointer
(section 3.2) and counts down its mask. The arbiter can hold off the grant in
any cycle, as the output queue does when it is full. A domain grant retires a
strict tag, which no bank offers, so it leaves no tag of the model in the
grant register.

3.2 Relaxed candidate and retire grant
--------------------------------------

Each bank has a pointer over its ``BANK_TAGS`` tags. When the candidate
register of a bank is loaded, the pick is the first allocated and written tag
at or above the pointer, wrapping at the last tag of the bank, and the pointer
moves to the tag above the pick. A pick equal to the tag that the grant
register retires at that edge is not offered, but the pointer still moves.
With ``HOLD_OFFER`` the register is loaded only when it is empty or when the
grant register retires its tag, so an offer stays until it is granted
(release 1.1). With ``HOLD_OFFER`` false the register is loaded at every edge,
and an offer that is not granted in its cycle is lost (release 1.0).

The round robin orders the requesters as the domains 0 to ``DOMAINS`` - 1 and
then the banks. A bank is eligible when its candidate is valid and not masked,
and the mask is set for ``MASK_CYCLES`` after its grant. The ready flag of a
domain is a free input in every cycle. The grant goes to the lowest eligible
requester above the one last granted, or else to the lowest eligible
requester. With the free ready flags, any requester that no eligible bank
precedes in that order can be granted. With ``ROUND_ROBIN`` false, any
eligible requester can be granted.

Every tag has two wait counters, which are cleared at its grant and saturate
one above their bound. While the tag is allocated, written and not granted,
each grant of another tag of its bank counts in the first, and each grant of
any other requester counts in the second. The bounds on the two counters are
given in the following table.

===========  =============================================  =====  ===========
Counter      Bound                                          Model  Full design
===========  =============================================  =====  ===========
Bank grants  ``BANK_TAGS`` - 1                              1      255
All grants   ``BANK_TAGS`` x (``DOMAINS`` + ``BANKS``) - 1  5      5,119
===========  =============================================  =====  ===========

The full-design figure of the all-grant bound is for 16 domains. That bound
holds only for the round robin, so it is checked only with ``ROUND_ROBIN``. A
further invariant holds a valid candidate to an allocated and written tag of
its own bank, which may be in the grant register only in the masked cycle
after its grant. An assertion at the grant checks that the offered tag is not
already in the grant register. The liveness property requires that from every
reachable state a state can be reached in which no written line waits.

The bank bound does not depend on the size of the bank. A waiting tag stays a
candidate, and a pick is the first candidate at or above the pointer, so the
pointer passes a waiting tag only by picking it. With the held offer, every
grant of a bank takes the offered tag, and every pick up to the waiting tag
lies between the pointer and that tag. The waiting tag therefore sees the
grant of the offer already held and at most one grant of each tag between that
offer and itself, which is ``BANK_TAGS`` - 1 grants. With the picker of release 1.0 the pointer
passes a waiting tag whose offer is not taken, and the tags behind it can be
granted again (section 3.6). The model checks the bound up to six tags in a
bank.

3.3 Sizes
---------

The model is run at the sizes in the following table. One bank of two tags is
the smallest size at which the bank bound can be broken, and the picker of
release 1.0 breaks it there even with no domain (section 3.5). The second bank
and the domain are kept, so that the round robin ranks a domain ahead of two
banks and grants of the other bank occur while a line waits.
Four tags is also the size of the trace in section 5.5.

==============  =====  =======================================================
Constant        Value  Full design
==============  =====  =======================================================
BANKS           2      4
BANK_TAGS       2      256
TAGS            4      1,024 (``BANKS`` x ``BANK_TAGS``)
DOMAINS         1      16 to 64
MASK_CYCLES     1      1
HOLD_OFFER      true   release 1.1
ROUND_ROBIN     true   round robin of the RTL
==============  =====  =======================================================

3.4 Left out
------------

The model keeps the parts of the RTL that decide which relaxed line is offered
and granted. These are the bank pointer, the held offer, the dropped pick of a
retiring tag, the round robin order and the mask after a grant. Every other
part reaches them only through the cycles in which a tag is allocated, written
or granted, and the model leaves each of those cycles free. A pass therefore
holds for every timing of the parts left out. The parts left out are listed in
the following table.

==============================  ==============================================
Part of the RTL                 In the model
==============================  ==============================================
output queue and host port      grant held off in any cycle, and a retired tag
                                issued again at any later edge, for every
                                queue depth and ``host_line_ready`` pattern
strict lines and domain lists   ready flag of a domain free in every cycle,
                                and every tag relaxed
links, slots and bank writes    line write at any edge after the issue, with
                                any number of writes per bank and cycle
tag context and write buffer    left out, since they set no flag that the
                                picker or the arbiter reads
parity errors                   left out (D5)
data, host IDs, generations     left out
==============================  ==============================================

A strict tag is never a candidate, and its retire never matches the offered
tag, so to the picker it is a tag that has not been issued. A parity error on
a relaxed line flags the line and stops no domain (D5), so it changes no
grant. Some runs of the model are shorter than any run of the RTL, such as a
tag issued again one edge after its retire. Such runs cannot hide a failure,
but a failing trace must be checked against the RTL. The lost offer of release
1.0 is traced through the whole retire pipeline in section 5.5.

The checks of the retire pipeline itself are left to the pipeline model
(section 1.1). Ownership, data and order (P1 to P3), the delivery of every
issued tag, the head advance, the tail bypass, the write buffer hits and
overflow, the output queue overflow and the stop of a domain after a parity
error are checked there cycle by cycle, but only at its smaller size (section
1.2). The margin of one write buffer entry for the issue port (``WBUF_FREE``)
is not established by any of the models. The liveness property of the retire
model asks only that a waiting line can be granted, because the arbiter may
hold off the grant forever.

3.5 Runs
--------

``make model`` runs the held picker at the sizes above on 8 threads
(``MODEL_THREADS``). ``make model-release-1.0`` builds the same source with
``HOLD_OFFER`` false and passes only when the bank bound fails. It runs on one
thread, which keeps the search breadth first, so its trace is the shortest.
The results are in the following table.

===========  ======  ======  ======  =====================================
Run          States  Rules   Time    Result
===========  ======  ======  ======  =====================================
held offer   11,424  42,892  0.06 s  no error, liveness proved
release 1.0  6,628   18,867  0.04 s  bank bound fails, 12 rules (6 edges)
===========  ======  ======  ======  =====================================

The times are those of the verifier. With the build, the retire model takes
2.5 s under either target.

The model was also run with the changes from the sizes above that are listed
in the following table (8 threads for the held offer, one thread for release
1.0). Every finished run with the held offer proved its liveness property. The
runs of eight tags were stopped after 420 s, with the states explored by then.

======================================  ===========  ==========  ======  ===========================
Change                                  States       Rules       Time    Result
======================================  ===========  ==========  ======  ===========================
``ROUND_ROBIN`` false                   34,536       155,192     0.3 s   no error
same, ``HOLD_OFFER`` false              15,325       41,645      0.1 s   bank bound fails, 6 edges
one bank of two tags, no domain         38           86          0.0 s   no error
same, ``HOLD_OFFER`` false              46           97          0.0 s   bank bound fails, 6 edges
``DOMAINS`` 2                           26,472       102,452     0.2 s   no error
``BANKS`` 3                             1,939,336    8,201,440   21 s    no error
``BANK_TAGS`` 3                         2,280,969    9,284,418   23 s    no error
``BANK_TAGS`` 3, ``DOMAINS`` 2          9,416,079    37,257,363  100 s   no error
one bank of six tags                    5,111,586    19,445,298  47 s    no error
one bank of eight tags                  193,720,000              420 s   stopped, no error found
two banks of four tags                  193,690,000              420 s   stopped, no error found
======================================  ===========  ==========  ======  ===========================

Each property was also seen to fail on a changed model, with the results in
the following table (one thread).

================================================  ===========================================
Change                                            Result
================================================  ===========================================
``MASK_CYCLES`` 0                                 candidate invariant fails, 88 states
same, without the candidate invariant             relaxed tag granted twice, 195 states
``HOLD_OFFER`` false, without the bank bound      all-grant bound fails after 7 edges, 9,126
                                                  states
mask never cleared, without the all-grant bound   liveness violated, 52,360 states
bank bound lowered to ``BANK_TAGS`` - 2           fails, 315 states
all-grant bound lowered by one                    fails, 5,117 states
================================================  ===========================================

The last two rows show that the held picker reaches both bounds at the model
size.

3.6 Lost offer of release 1.0
-----------------------------

The trace of ``make model-release-1.0`` is as follows, by the clock edge after
reset. Tags 0 and 1 are the tags of bank 0.

#. Tags 0 and 1 are issued and written. At edge 1 bank 0 offers tag 0, the
   pointer moves to tag 1 and the domain is granted.
#. At edge 2 tag 0 is granted. Tag 1 has seen one grant of its bank. Bank 0
   offers tag 1, which is masked, and the pointer moves to tag 0.
#. At edge 3 the pick is tag 0, which is being retired, so bank 0 offers
   nothing and the domain is granted. Tag 0 is then issued and written again.
#. At edge 4 bank 0 offers tag 1 and the domain is granted.
#. At edge 5 the grant is held off. The pointer stands at tag 0, so bank 0
   offers tag 0 and no longer tag 1.
#. At edge 6 tag 0 is granted again, the second grant of its bank that tag 1
   has waited for.

With the held offer, tag 1 stays in the candidate register from edge 4 and is
the next grant of bank 0. One edge later, with another domain grant, the same
run also breaks the all-grant bound (6 grants against 5). In the RTL, tag 0
needs more edges to be delivered, issued and written again, and the output
queue holds off the grant in those cycles (section 5.5).

4. Results
==========

Every model passes at its committed size. The figures in the following table
come from ``make model`` on this machine at 8 threads (``MODEL_THREADS``), and
the times are the wall times of the verifiers.

==============  ==========  ===========  ======  =========================
Model           States      Rules        Time    Result
==============  ==========  ===========  ======  =========================
message model   30,471,416  148,408,737  96 s    no error
pipeline model  3,499,266   21,738,352   153 s   no error, liveness proved
retire model    11,424      42,892       0.07 s  no error, liveness proved
==============  ==========  ===========  ======  =========================

With the builds, ``make model`` takes 264 s, which is within the five-minute
limit. The liveness pass of the pipeline model runs on one thread and takes
about 110 s of its 153 s, after a search of 43 s. At 4 threads the message and
pipeline models take 362 s with their builds, so the target runs at 8 threads.
``make model-release-1.0`` takes 2.7 s and passes on the failure of the bank
bound (section 3.5).

The pipeline model was also run with the changes from the sizes above that are
listed in the following table (4 threads). One bank of three tags stands for
``BANKS`` 1 and ``BANK_TAGS`` 3. The four-tag run has no parity error and no
liveness property, and it was stopped after 40 minutes.

==========================  ==========  ===========  =======  =========================
Change                      States      Rules        Time     Result
==========================  ==========  ===========  =======  =========================
``HOLD_OFFER`` false        3,501,226   21,744,256   184 s    no error, liveness proved
``ROUND_ROBIN`` false       2,527,119   15,253,918   117 s    no error, liveness proved
one bank of three tags      3,874,940   24,559,236   160 s    no error, liveness proved
same, ``HOLD_OFFER`` false  3,880,148   24,575,796   161 s    no error, liveness proved
``TAGS`` 4                  77,070,000  125,078,551  2,400 s  stopped, no error found
==========================  ==========  ===========  =======  =========================

The first row is the picker of release 1.0, which the pipeline model does not
reject at its size. On this machine at 8 threads it again finds no error in
3,501,226 states and 150 s. Only the retire model fails that picker (section
3.5).

Each property was also seen to fail when the rule that protects it is removed.
The results are in the following table (one thread).

=====================================  ==============  ===========================================
Change                                 Model           Result
=====================================  ==============  ===========================================
``FREE_SLOT`` false (toggling fill     message model   first beat into a complete slot, 13,192
pointer)                                               states
``SLOT_KILL`` false (discard decided   message model   line with another request's data, 31,399
at the write only)                                     states
``MASK_CYCLES`` 0 (no relaxed mask)    pipeline model  candidate invariant fails, 1,405 states
same, without the candidate invariant  pipeline model  relaxed tag granted twice, 2,995 states
``HOLD_OFFER`` false, ``TAGS`` 4       pipeline model  relaxed line behind two grants of its bank,
                                                       5,710,090 states, 14 edges
=====================================  ==============  ===========================================

5. Findings
===========

5.1 Slot fill pointer
---------------------

A fill pointer that toggles between the two slots of a link lets a first beat
enter a slot that is still complete. The write arbiter picks complete slots in
round-robin order, so the second slot of a link can be written before the
first. Its slot credit returns, the crossbar sends the next first beat, and the
toggled pointer names the first slot, which still holds an unwritten line. The
trace is as follows.

#. Tag 0 is issued.
#. Link 0 delivers a completion for tag 0 into slot 0 (pointer to slot 1).
#. Link 0 delivers a second completion for bank 0 into slot 1 (pointer to
   slot 0).
#. The write arbiter writes slot 1 first and returns one credit.
#. Link 0 sends the first beat of a completion for tag 1 into slot 0, which is
   still complete.

The line in slot 0 is overwritten or merged with the new beats. The trace uses a
duplicate for the second completion, but any two completions of one link into
one bank do the same when reads hold off the writes. The models assume that a
first beat takes a free slot of its link (``FREE_SLOT``). Writing the two slots
of a link in arrival order also closes it.

5.2 Late spurious and duplicate completions
-------------------------------------------

When the spurious and duplicate checks are made only at the write, a completion
that reaches a slot before its tag is issued is written as the line of the new
request. The trace is as follows.

#. Tag 0 is free. Link 0 sends the first beat of a completion for tag 0
   (spurious).
#. The host issues a request and receives tag 0.
#. Link 0 sends the last beat. The slot is complete.
#. The bank finds tag 0 allocated and not done, and writes the line.
#. The line is granted and delivered with the spurious data. The real
   completion for tag 0 is discarded when it arrives.

A duplicate that waits in a slot while its tag is retired, delivered and issued
again ends the same way. The models discard, at the write, every slot that held
tag T when T was allocated (``alloc_valid``) or retired (``retire_valid``)
after the slot received its first beat (``SLOT_KILL``). This compares both tags
against the eight slot tags of the bank. A completion whose first beat arrives
after its tag was issued again cannot be told from the new request's
completion, so the fabric must never send one.

5.3 Relaxed candidate mask
--------------------------

With no mask, the stale relaxed candidate is granted again in the cycle after
its grant. One masked cycle is enough only because the arbiter sees the bank's
``relaxed_valid`` register directly. A second register stage between the bank
and the arbiter needs a two-cycle mask.

5.4 Two write buffer entries for one tag
----------------------------------------

The buffer can hold two entries for one tag. The old entry waits while its SRAM
is read in every cycle, and the tag is retired, delivered, issued again and
given a successor before it is written. About eight consecutive reads of one
bank are needed, which the pipeline model cannot reach with three tags and
two buffer entries (section 1.2). The pipeline model takes the newest matching
entry at a buffer hit, and the RTL must do the same.

5.5 Lost relaxed offers
-----------------------

With the picker of release 1.0 (``HOLD_OFFER`` false), a relaxed line that is
offered while the arbiter serves other requesters loses its offer once another
line of its bank becomes a candidate at the pointer. At four tags the pipeline
model finds a line that waits behind two grants of the other tag of its bank. Tags 0
and 1 are relaxed lines of bank 0, tag 2 is a relaxed line of bank 1 and tag 3
is a strict line. The trace is as follows, by the edge after reset.

#. Tags 0 and 1 are issued and written, tag 0 first. Bank 0 offers tag 0 from
   edge 4, and its pointer moves to tag 1.
#. Tag 0 is granted at edge 5. At the same edge bank 0 picks tag 1, which is
   masked for the cycle, and the pointer moves to tag 0.
#. At edge 6 the pick is tag 0, which is being retired, so it is dropped and
   bank 0 offers nothing. The pointer moves to tag 1.
#. Bank 0 offers tag 1 again from edge 7. The round robin grants bank 1 (tag
   2) at edge 8 and domain 0 (tag 3) at edge 10. The output queue holds off
   the grant in the other cycles up to edge 13.
#. Tag 0 is delivered at edge 9, issued again at edge 10 and written at edge
   12. At edge 13 the pointer stands at tag 0, so bank 0 offers tag 0 and no
   longer tag 1.
#. Tag 0 is granted again at edge 14. Tag 1 has been ready since edge 4.

With the held offer of release 1.1, tag 1 is loaded at the retire of tag 0
(edge 6), stays in the candidate register and is the line granted at edge 14.
At its committed size of three tags the pipeline model cannot tell the two
pickers apart (section 1.2). The retire model tells them apart at its committed
size, where the same lost offer takes six edges (section 3.6).

6. Decisions
============

The following points are not fixed by the specification and were decided for
the models. Each must hold in the RTL.

=====  ======================================================================
No.    Decision
=====  ======================================================================
D1     The allocation reaches the bank tag state one edge after the issue,
       before any completion for the tag can be written (edge 4 of a
       completion at the earliest).
D2     The tag context write for an issue enters the buffer one edge after
       the issue edge. A later entry misses the buffer search of a grant made
       one edge after the issue.
D3     The head advance (G+2) always precedes the queue write of the line
       (G+3), so a tag is never issued again before its domain has left it.
D4     A buffer hit returns the newest matching entry (section 5.4).
D5     A relaxed grant that meets a parity error flags the line and sets
       fatal, but stops no domain.
D6     The retire arbiter grants whenever a requester is eligible and the
       queue has room.
=====  ======================================================================

7. Bench tests
==============

Each finding is repeated on the RTL by the directed tests in the following
table.

=====  ======================================================================
Test   Stimulus and check
=====  ======================================================================
T1     Hold the host port while one bank writes a run of strict lines of
       four domains, then one or two lines of link L and one of link L+1.
       Open the port, so that the bank is read in every cycle, while link L
       completes lines A and B and queues C. Drop ``host_line_ready`` for one
       cycle. Every line must be delivered once with its own data, for each
       link and either number of leading lines.
T2     Send beat 0 of a completion for a free tag T. Issue a request that
       receives T, then send beats 1 to 3. Expect ``err_spurious`` and no
       line, then send the real completion and expect its data.
T3     Send a completion for a held tag twice, the second while bank reads
       hold off its write, until the tag is delivered and issued again.
       Expect ``err_spurious`` and the new request's own data.
T4     Relaxed traffic into one bank only, with no strict requester. The
       scoreboard fails on any line delivered twice.
T5     Retire a single-entry domain while a strict issue to the same domain
       happens in the grant cycle. Check host ID and order of both lines.
T6     Grant a domain head one edge after the issue of its successor, so that
       the read hits the write buffer. Check host ID and the next head.
T7     Inject a tag context parity error into a non-tail head. Expect the
       line with ``host_line_error``, fatal set, and no later line of that
       domain.
T8     After reset, complete relaxed lines for tags 0 and then 1 of one
       bank, a relaxed line of another bank and a strict line. Let the grant
       take tag 0, then hold ``host_line_ready`` so that only the other bank
       and the domain are granted while tag 1 waits. Deliver tag 0, issue it
       again and complete it. Tag 1 must be granted before tag 0 is granted
       again (section 5.5).
=====  ======================================================================

The bench has no run of the exact sequence of T8. Its run ``relaxed_hold``
keeps a relaxed line back by the same means, the mask after its bank's grant
and the full output queue, at the full size of the bank, and fails on the
picker of release 1.0.

8. Running
==========

Rumur comes from the Debian package ``rumur``, which must be installed before
the targets are run. The targets are listed in the following table.

==========================  ========================================  ===========================
Target                      Runs                                      Passes when
==========================  ========================================  ===========================
``make model``              message, pipeline and retire models at    every model finds no error
                            their committed sizes, 8 threads
``make model-release-1.0``  retire model with ``HOLD_OFFER`` false,   the bank bound fails
                            one thread
==========================  ========================================  ===========================

The generated verifiers are compiled with ``-O3 -mcx16`` and are written to
``MODEL_DIR`` (``build/model`` by default). The thread count of ``make model``
is set by ``MODEL_THREADS``. The pipeline verifier keeps its states unpacked,
because its liveness pass runs on one thread, takes most of its time and is
faster on unpacked states, for about 20% more memory. The retire verifier is
unpacked as well, and the message verifier packs its states. Fields that are not in use (empty slots, an invalid grant, a free
tag's context) are undefined to keep the state count down. The runs are not
part of CI. A model that needs more than five minutes is cut down and its
section states what was left out.

9. Release 2.1
==============

Release 2.1 adds ORDER_CTRL.FORCE_STRICT (*Timpanogos-ROB Implementation
Plan*, section 14), which makes every request accepted while it is 1 a strict
one. The models need no change, for the following reasons:

- In the message and pipeline models the class of each request is a free
  choice of the issue rule (``issue_strict`` in the pipeline model, the
  strict parameter of the issue message in the message model), made anew at
  every issue. The field only removes the relaxed choice for some issues,
  so every run of the changed design is a run of the models, and every
  property that holds on all runs (P1, P2, P3) holds on it.
- A change of the field in mid-traffic is a sequence of such choices, which
  the models already range over: a relaxed tag issued before the change
  and a strict one after it are a run in which the issue rule chose relaxed
  and then strict.
- P4 and P5 do not depend on how the classes are chosen. No issue is a rule
  that is always enabled, so removing the relaxed choice adds no stuck
  state, and the wait bound of a relaxed line counts grants of its bank's
  other relaxed lines, of which a forced run has fewer.
- The tag context, the ordering control and the bank take the class from one
  term (section 14.2 of the plan), so no run arises in which they disagree,
  which the models would not cover. That single term is a property of the
  RTL and is tested by the bench (run ``force_strict``) and by the
  equivalence of the final netlist with the patched RTL.

The models were not run again for release 2.1, since none of their sources
changed.
