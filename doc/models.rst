=========================================
Timpanogos-ROB ordering protocol models
=========================================

1. Scope
========

The ordering protocol of the reorder buffer and its retire pipeline are checked
by two Murphi models before the ordering RTL is final. The message model
(``models/rob_protocol.m``) follows every message that changes the owner or the
state of a tag, with one rule per message and an assertion wherever a message
arrives in a state that does not expect it. The retire model
(``models/rob_retire.m``) steps the ordering control, the bank tag state, the
tag context and the host output queue one clock edge at a time, with every
register of the retire path.

Both models check the first four properties in the following table, and the
retire model also checks the fifth.

====  ==========  ==========================================================
No.   Property    Check
====  ==========  ==========================================================
P1    Ownership   a tag is issued only when no request holds it, and is
                  granted at most once per issue
P2    Data        every delivered line carries the data and host ID of the
                  request that holds its tag
P3    Order       strict lines leave in issue order within their domain, and
                  the list head is always the oldest strict tag not granted
P4    Deadlock    no reachable state is stuck (message model), and every
                  issued tag can still be delivered (retire model)
P5    Wait        a ready relaxed line is granted within a fixed number of
                  grants (section 3.2)
====  ==========  ==========================================================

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
covered by the retire model. Only one link is modelled: completions from
several links meet only at the slot arbiter of a bank, which one link with two
slots per bank already exercises. The RX FIFO and link credits are left out,
since a link that sees ready low loses no beat. Parity errors are left to the
retire model. Deadlock is checked as a stuck state only (every rule disabled
while a tag is held). An AG EF liveness check of every tag ran past the time
limit at this size and was removed.

3. Retire model
===============

3.1 Timing
----------

One rule is one clock edge. Its parameters are the inputs of that cycle: the
issue handshake (tag, domain, class), the slot that completes, the choice of
the retire arbiter, ``host_line_ready`` and a parity error on the entry being
read. The arbiter grants whenever a requester is eligible. With
``ROUND_ROBIN`` the choice is that of the RTL (section 3.2), and otherwise any
eligible requester can be chosen, which covers every grant order. The
registers follow the edge numbering of the retire grant (G) in the following
table.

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

3.2 Relaxed candidate and retire grant
--------------------------------------

Each bank has a pointer over its ``BANK_TAGS`` tags. When the candidate
register of a bank is loaded, the pick is the first allocated, written and
relaxed tag at or above the pointer, wrapping at the last tag of the bank, and
the pointer moves to the tag above the pick. A pick equal to the tag that the
grant register retires at that edge is not offered, but the pointer still
moves. With ``HOLD_OFFER`` the register is loaded only when it is empty or when
the grant register retires its tag, so an offer stays until it is granted
(release 1.1). With ``HOLD_OFFER`` false the register is loaded at every edge,
and an offer that is not granted in its cycle is lost (release 1.0).

The round robin orders the requesters as the domains 0 to ``DOMAINS`` - 1 and
then the banks. A domain is eligible when its ready flag is set, and a bank
when its candidate is valid and not masked. The grant goes to the lowest
eligible requester above the one last granted, or else to the lowest eligible
requester.

Every tag has two wait counters, which are cleared at its issue and at its
grant and saturate one above their bound. While the tag is allocated, written,
relaxed and not granted, each grant of another relaxed tag of its bank counts
in the first, and each grant of any other tag counts in the second. Clearing
at the grant changes no check and keeps finished counts out of the state. The
bounds on the two counters are given in the following table.

===========  =============================================  =====  ===========
Counter      Bound                                          Model  Full design
===========  =============================================  =====  ===========
Bank grants  ``BANK_TAGS`` - 1                              1      255
All grants   ``BANK_TAGS`` x (``DOMAINS`` + ``BANKS``) - 1  5      5,119
===========  =============================================  =====  ===========

The full-design figure of the all-grant bound is for 16 domains. That bound
holds only for the round robin, so it is checked only with ``ROUND_ROBIN``. A
further invariant holds a valid candidate to an allocated, written and relaxed
tag of its own bank, which may be granted only in the masked cycle after its
grant, while the grant register still holds it.

3.3 Sizes
---------

The model is run at the sizes in the following table.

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

3.4 Left out
------------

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

The wait bounds are weak at this size. Three tags cannot keep the arbiter busy
while the other relaxed line of a bank is granted, delivered, issued and
written again, so the picker of release 1.0 meets both bounds here, as it does
with one bank of three tags. Its lost offer (section 5.5) needs a fourth tag.
The all-grant count reaches 2 at most, against its bound of 5, while the bank
count reaches its bound of 1. With four tags the held offer met every
invariant in the first 77 million states, but that run was stopped after 40
minutes, so the bounds are not proved at four tags.

4. Results
==========

Both models pass at the sizes above, with the results in the following table
(4 threads).

==============  ==========  ===========  =====  =========================
Model           States      Rules        Time   Result
==============  ==========  ===========  =====  =========================
rob_protocol.m  30,471,416  148,408,737  174 s  no error
rob_retire.m    3,499,266   21,738,352   180 s  no error, liveness proved
==============  ==========  ===========  =====  =========================

With the builds, ``make model`` takes 362 s at 4 threads, which is over the
five-minute limit, so the target runs at 8 threads (``MODEL_THREADS``), where
the models take 88 s and 135 s and the target 231 s. The liveness pass of
the retire model runs on one thread and takes about 100 s at either thread
count.

The retire model was also run with the changes from the sizes above that are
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

Each property was also seen to fail when the rule that protects it is removed.
The results are in the following table.

=====================================  =========================================
Change                                 Result
=====================================  =========================================
``FREE_SLOT`` false (toggling fill     first beat into a complete slot, 1,088
pointer)                               states
``SLOT_KILL`` false (discard decided   line with another request's data, 2,280
at the write only)                     states
``MASK_CYCLES`` 0 (no relaxed mask)    granted candidate offered again, 172
                                       states
same, without the candidate invariant  relaxed tag granted twice, 297 states
``HOLD_OFFER`` false, ``TAGS`` 4       relaxed line behind two grants of its
                                       bank, 5,710,090 states (one thread)
=====================================  =========================================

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
bank are needed, which the models cannot reach at their size. The models take
the newest matching entry at a buffer hit, and the RTL must do the same.

5.5 Lost relaxed offers
-----------------------

With the picker of release 1.0 (``HOLD_OFFER`` false), a relaxed line that is
offered while the arbiter serves other requesters loses its offer once another
line of its bank becomes a candidate at the pointer. At four tags the model
finds a line that waits behind two grants of the other tag of its bank. Tags 0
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
At three tags the two pickers cannot be told apart (section 3.4).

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

``make model`` builds and runs both models. Rumur comes from the Debian package
``rumur``, which must be installed before the target is run. The generated
verifiers are compiled with ``-O3 -mcx16`` and use 8 threads
(``MODEL_THREADS``). The retire verifier keeps its states unpacked, because its
liveness pass runs on one thread and takes most of its time. Fields that are
not in use (empty slots, an invalid grant, a free tag's context) are undefined
to keep the state count down. The runs are not part of CI. A model that needs
more than five minutes is cut down and its section states what was left out.
