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

Both models check the same four properties, which are listed in the following
table.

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
read. The arbiter grants whenever a requester is eligible, and any eligible
requester can be chosen, which covers every round-robin order. The registers
follow the edge numbering of the retire grant (G) in the following table.

======  ==================================================================
Edge    Registers loaded
======  ==================================================================
W       bank line write, done flag, done notice register (no read in the
        bank this cycle)
W+1     complete bit and ready flag from the notice match, relaxed
        candidate register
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

3.2 Sizes
---------

The model is run at the sizes in the following table.

==============  =====  =======================================================
Constant        Value  Full design
==============  =====  =======================================================
TAGS            3      1,024
BANKS           2      4
DOMAINS         1      16 to 64
WBUF            2      4
QUEUE_CAP       2      5
PARITY_FAULTS   1      none expected
WBUF_FREE       1      set by the RTL
MASK_CYCLES     1      1
==============  =====  =======================================================

3.3 Left out
------------

One domain is modelled, since domains share only the arbiter and the output
queue, and a relaxed line in either bank already competes with the domain for
both. Four tags and a queue of three ran past the time limit. The liveness
property is checked only up to the first parity error, after which the stopped
domain holds its tags by design. The link side is reduced to one completed slot
per cycle with no duplicates, which the message model covers. The issue port is
closed from one register stage, while the RTL has two (``write_room`` and
``host_issue_ready``), so the RTL needs one more entry of margin than the model.
With no free entry required (``WBUF_FREE`` 0) the model still found no
overflow at its size, so the margin is not established by the model.

4. Results
==========

Both models pass at the sizes above, with the results in the following table
(4 threads).

==============  ==========  ===========  =====  =========================
Model           States      Rules        Time   Result
==============  ==========  ===========  =====  =========================
rob_protocol.m  30,471,416  148,408,737  270 s  no error
rob_retire.m    1,461,745   8,637,994    110 s  no error, liveness proved
==============  ==========  ===========  =====  =========================

Each property was also seen to fail when the rule that protects it is removed.
The results are in the following table.

=====================================  =========================================
Change                                 Result
=====================================  =========================================
``FREE_SLOT`` false (toggling fill     first beat into a complete slot, 1,088
pointer)                               states
``SLOT_KILL`` false (discard decided   line with another request's data, 2,280
at the write only)                     states
``MASK_CYCLES`` 0 (no relaxed mask)    relaxed tag granted twice, 694 states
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
=====  ======================================================================

8. Running
==========

``make model`` builds and runs both models. Rumur comes from the Debian package
``rumur``, which must be installed before the target is run. The generated
verifiers are compiled with ``-O2 -mcx16`` and use 4 threads. Fields that are
not in use (empty slots, an invalid grant, a free tag's context) are undefined
to keep the state count down. The runs are not part of CI. A model that needs
more than five minutes is cut down and its section states what was left out.
