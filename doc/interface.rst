.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and rules seen at them
.. ---------------------------------------------------------------------------

=========================================
Timpanogos-ROB Interface Specification
=========================================

1 Overview
==========

Timpanogos-ROB takes requests on the host issue port and gives each a tag.
Completions for those tags arrive on four link ports, four beats each, and
leave as 512-bit lines on the host line port. An AHB-Lite port reaches the
control, status and error registers. All ports are synchronous to ``clk``.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both valid and ready are high. This is called a handshake. Edges are
counted from a named event. Edge 0 is the edge of the event, and edge n is
the n-th rising edge after it.

The domain of a request is the value on ``host_issue_domain``. Ordering uses
its low DOMAIN_BITS bits, where DOMAIN_BITS = log2(NUM_DOMAINS) and
NUM_DOMAINS is read from the ID register. Two domain values that share these
bits are one ordering domain.

2 Top Ports
===========

The ports of ``rob_top`` are listed below. K is the link number, 0 to 3.

=======================  ===  =====  ===================================================================
Port                     Dir  Width  Description
=======================  ===  =====  ===================================================================
``clk``                  in   1      clock, 1.0 GHz in normal operation
``rst_n``                in   1      asynchronous reset, active low
``scan_en``              in   1      scan shift enable
``test_mode``            in   1      scan mode, holds the internal reset released
``scan_in``              in   16     scan chain inputs, chain k through bank k/4
``scan_out``             out  16     scan chain outputs
``linkK_valid``          in   1      beat valid
``linkK_ready``          out  1      beat accepted at the edge if valid is high
``linkK_data``           in   128    beat data
``linkK_tag``            in   10     tag of the completion
``linkK_beat``           in   2      beat index, 0 to 3
``linkK_poison``         in   1      beat poisoned by the link
``linkK_length``         in   7      valid bytes of the line, 0 to 64, used from the beat with index 0
``linkK_credit``         out  1      one credit returned in each cycle it is high
``host_issue_valid``     in   1      request valid
``host_issue_ready``     out  1      a tag is offered
``host_issue_host_id``   in   16     host ID of the request
``host_issue_domain``    in   6      domain of the request
``host_issue_relaxed``   in   1      relaxed ordering
``host_issue_tag``       out  10     tag given to the request at the handshake
``host_line_valid``      out  1      line valid
``host_line_ready``      in   1      line taken at the edge if valid is high
``host_line_data``       out  512    line data, beat b in bits [128b+127:128b]
``host_line_tag``        out  10     tag of the line
``host_line_host_id``    out  16     host ID as issued
``host_line_domain``     out  6      domain as issued (all 6 bits)
``host_line_poison``     out  1      poisoned line (section 5.2)
``host_line_error``      out  1      fault detected by the block (section 5.2)
``host_line_length``     out  7      valid bytes of the line
``ahb_hsel``             in   1      AHB-Lite slave select
``ahb_haddr``            in   32     address, bits [7:2] decoded
``ahb_htrans``           in   2      transfer type
``ahb_hwrite``           in   1      write
``ahb_hsize``            in   3      ignored, every access is a 32-bit word
``ahb_hwdata``           in   32     write data
``ahb_hready``           in   1      bus ready
``ahb_hreadyout``        out  1      slave ready
``ahb_hrdata``           out  32     read data
``ahb_hresp``            out  1      always 0 (OKAY)
=======================  ===  =====  ===================================================================

The ready and valid outputs are driven by flops that resets to 0, except
``ahb_hreadyout`` (section 8.3). No output depends on an input in the same
cycle. The port budgets are given in *Timpanogos-ROB Specification*,
section 6.2.

3 Host Issue Port
=================

While ``host_issue_ready`` is high the block offers the tag on
``host_issue_tag``. At a handshake that tag is given to the request, with the
host ID, domain and relaxed flag on the issue inputs in that cycle. One
request can be issued per cycle.

The offered tag is always free. All tags are free after reset, and a tag
becomes free again at the host line handshake that delivers its line.
Consecutive issues take their tags from the banks in turn (0, 1, 2, 3, 0),
and a bank with no free tag is skipped. The bank of the first issue after a
reset, and which free tag of a bank is offered, are not specified.

From release 2.1 the class of a request can be forced. While
ORDER_CTRL.FORCE_STRICT (section 7.3) is 1, every request accepted at a
handshake is strict whatever ``host_issue_relaxed`` says: it joins its
domain's issue order, and its bank, the tag context and the ordering
control all hold it as strict. The flag is sampled with the other issue
inputs at the handshake edge and the class of a tag is fixed there, so a
change of the field moves only requests accepted after it (section 7.3), and
tags issued before it keep their class until their lines leave.

``host_issue_ready`` is low while no tag is free, while the block is not open
(in reset, during the opening delay of section 8.2, and while MBIST is
starting or running), and while the tag context or ordering control cannot
take another request. It can fall in any cycle without a handshake, and
``host_issue_tag`` is only meaningful in a cycle in which ready is high. The
host may raise, hold or drop ``host_issue_valid`` freely.

4 Link Ports
============

4.1 Beats
---------

A beat is accepted at a handshake on its link. ``linkK_ready`` is
registered. It is high when the 4-beat receive FIFO of the link will have a
free entry after the edge and the block is open. The link controller may
change or withdraw a beat that has not been accepted.

The bank of a completion is tag[9:8]. Beats from the four links are received
in parallel, one per link per cycle.

4.2 Completions
---------------

A completion is four consecutive accepted beats on one link, called a group.
Groups on one link never interleave. Groups on different links interleave
freely. The four beats of a group carry the same tag and the indices 0 to 3
once each, in any order. Beat b of the line is the beat with index b,
whatever its arrival position. The line is poisoned if any of its beats is
poisoned. Its length is taken from the beat with index 0.

A group whose tag differs between beats, or that repeats a beat index, is
malformed. The block counts beats, so a malformed group is still the next
four beats on its link. It is stored in the bank and under the tag of its
first accepted beat and delivered with an error (section 9).

4.3 Credits
-----------

The link controller holds 4 credits per link when it leaves reset (the depth
of the receive FIFO). It spends one credit for every beat it sends and gets
one back for each cycle in which ``linkK_credit`` is high. The block sends
no initial credits. A credit is returned for each accepted beat, including
the beats of discarded completions. Counted from the handshake of the beat,
its credit is sampled high at edge 2 at the earliest.

A controller that keeps to its credits always finds ready high while the
block is open. A controller that sends without a credit sees ready low, and
its beat waits and is not lost. Such waits are counted in ERR_CREDIT
(section 7.4).

5 Host Line Port
================

5.1 Handshake
-------------

While ``host_line_valid`` is high, the line fields are valid and stay
unchanged until the handshake. ``host_line_ready`` takes the line at the edge
and may change in any cycle. The next line can be presented in the cycle
after a handshake, so the port can deliver one line per cycle. Each line is
delivered once.

5.2 Line Fields
---------------

The line fields carry the data and length of the completion, the tag, and
the host ID and domain given at issue. The two flags have the following
meaning.

======================  ===============================================================================
Flag                    Set when
======================  ===============================================================================
``host_line_poison``    any beat was poisoned by its link, or a beat had an uncorrectable ECC error
``host_line_error``     the block detected a fault, which is an uncorrectable ECC error, a malformed
                        group or a tag context parity error
======================  ===============================================================================

Lengths above 64 are carried unchanged. The data of a line with an
uncorrectable error, and the data and length of a malformed line, are not
specified (section 9).

6 Ordering and Performance
==========================

6.1 Order
---------

Lines are delivered in the following order:

- Strict lines of one ordering domain leave in the order of their issue
  handshakes. A strict line waits for all earlier strict lines of its
  domain, including those whose completion has not arrived.
- Relaxed lines have no order with respect to any other line.
- The order between lines of different ordering domains is free.

A stopped domain (section 9.3) delivers no further strict line until reset.

6.2 Performance
---------------

The block meets the figures below, with ``host_line_ready`` held high.

=============  ==============  ===================================================================
Figure         Requirement     Conditions
=============  ==============  ===================================================================
throughput     at least        one line per cycle, 64 bytes at 1.0 GHz, over a steady window, with
               64 GB/s         the four links each sending to a different bank in each cycle and
                               completions spread over at least three ordering domains
                               used in turn
latency        at most         from the edge of the last beat handshake to the edge of the host
               11 cycles       line handshake, for a strict completion at the head of its domain
                               with no other traffic
=============  ==============  ===================================================================

The design gives a latency of 10 cycles.

7 Registers
===========

7.1 Access
----------

The register port is an AHB-Lite slave with 32-bit registers. An address
phase is taken at an edge at which ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or
SEQ) and ``ahb_hready`` are high. IDLE and BUSY transfers are ignored.
``ahb_haddr[7:2]`` selects the register, and the other address bits are
ignored, so the map repeats every 256 bytes. ``ahb_hsize`` is ignored and
every access is a full word.

A write takes effect at the edge that ends its data phase. A read returns its
data in the data phase, and a read that follows a write to the same register
returns the written value. Once the register logic is out of reset each
transfer completes with no wait state and ``ahb_hresp`` is always OKAY.
Offsets that are not in the map read 0 and ignore writes. Writes to
read-only registers are ignored, and write-only registers read 0.

7.2 Register Map
----------------

The registers are listed below. The ID value is given for NUM_DOMAINS = 16, the value built.

======  ===============  ======  ===========  ==============================================
Offset  Name             Access  Reset        Description
======  ===============  ======  ===========  ==============================================
0x00    ID               RO      0x524F_0010  identification and NUM_DOMAINS
0x04    STATUS           RO      0x0000_0001  block state, MBIST state
0x08    BIST_CTRL        WO      0x0000_0000  MBIST start
0x0C    BIST_RESULT      RO      0x0000_0000  MBIST failure per SRAM
0x10    INJECT           RW      0x0000_0000  error injection
0x14    ERR_CORRECTED    RO      0x0000_0000  lines with a corrected beat
0x18    ERR_UNCORRECTED  RO      0x0000_0000  lines with an uncorrectable beat
0x1C    ERR_SPURIOUS     RO      0x0000_0000  completions discarded for a free tag
0x20    ERR_DUPLICATE    RO      0x0000_0000  completions discarded for a tag already done
0x24    ERR_MALFORMED    RO      0x0000_0000  malformed lines stored
0x28    ERR_CREDIT       RO      0x0000_0000  link cycles with a beat waiting beyond its credit
0x2C    ERR_PARITY       RO      0x0000_0000  tag context parity errors
0x30    ERR_LOG          RO      0x0000_0000  last uncorrectable or parity error
0x34    CLEAR            WO      0x0000_0000  clears counters, refusal and log
0x38    ORDER_CTRL       RW      0x0000_0000  ordering control (release 2.1)
======  ===============  ======  ===========  ==============================================

ORDER_CTRL is new in release 2.1. In releases 1.0 to 2.0 offset 0x38 is not
in the map: it reads 0 and ignores writes.

The reset values are those read once the block is open (section 8.2).
Before that, STATUS.idle can read 0.

7.3 Fields
----------

The fields of ID are listed below.

=======  =========  ======  ======================================
Bits     Field      Reset   Description
=======  =========  ======  ======================================
[31:16]  code       0x524F  fixed
[15:8]   zero       0x00
[7:0]    domains    0x10    NUM_DOMAINS (0x10, 0x20 or 0x40)
=======  =========  ======  ======================================

The fields of STATUS are listed below.

======  ==============  =====  ================================================================
Bits    Field           Reset  Description
======  ==============  =====  ================================================================
[0]     idle            1      every tag free, no bank slot in use, tag context write buffer
                               and output queue empty, no line in flight
[1]     fatal           0      a tag context parity error was seen, cleared only by reset
[2]     bist_busy       0      an MBIST start is pending or a test is running
[3]     bist_done       0      the last test finished, cleared when a test starts
[4]     bist_fail       0      OR of BIST_RESULT
[5]     bist_refused    0      an MBIST start was refused, cleared by CLEAR bit 7
[6]     inject_armed    0      an error injection is armed, same as INJECT bit 0
[31:7]  zero            0
======  ==============  =====  ================================================================

The fields of BIST_CTRL are listed below.

======  ======  ===========================================
Bits    Field   Description
======  ======  ===========================================
[0]     start   write 1 to start MBIST (section 7.5)
[31:1]  zero    ignored
======  ======  ===========================================

The fields of BIST_RESULT are listed below. Bank SRAM m is the data SRAM of
beat m for m = 0 to 3 and the check SRAM for m = 4.

========  =========  =====  ==========================================
Bits      Field      Reset  Description
========  =========  =====  ==========================================
[19:0]    bank_fail  0      bit 5k+m set when SRAM m of bank k failed
[23:20]   ctx_fail   0      bit 20+j set when tag context SRAM j failed
[31:24]   zero       0
========  =========  =====  ==========================================

The fields of INJECT are listed below.

=========  ======  =====  ==================================================================
Bits       Field   Reset  Description
=========  ======  =====  ==================================================================
[0]        arm     0      write 1 to arm, reads 1 until the injection is taken
[1]        double  0      flip bit_a and bit_b (bank target only)
[3:2]      beat    0      beat whose codeword is flipped (bank target only)
[5:4]      bank    0      target bank
[6]        ctx     0      target the tag context instead of a bank
[7]        zero    0
[15:8]     bit_a   0      first bit index (section 7.6)
[23:16]    bit_b   0      second bit index
[31:24]    zero    0
=========  ======  =====  ==================================================================

The seven counters ERR_CORRECTED to ERR_PARITY hold a 16-bit count in
[15:0] and read 0 in [31:16].

The fields of ERR_LOG are listed below.

=======  ======  =====  ===================================================
Bits     Field   Reset  Description
=======  ======  =====  ===================================================
[9:0]    tag     0      tag of the logged line
[11:10]  link    0      link of the logged line (section 9.2)
[12]     parity  0      1 for a tag context parity error, 0 for ECC
[30:13]  zero    0
[31]     valid   0      a line has been logged since reset or clear
=======  ======  =====  ===================================================

The fields of CLEAR are listed below.

======  ==========  ========================================================
Bits    Field       Description
======  ==========  ========================================================
[6:0]   counters    write 1 to bit n to clear counter n, from ERR_CORRECTED
                    (n = 0) to ERR_PARITY (n = 6), in map order
[7]     log         write 1 to clear ERR_LOG and STATUS.bist_refused
[31:8]  zero        ignored
======  ==========  ========================================================

The fields of ORDER_CTRL (release 2.1) are listed below.

=======  ============  =====  ===================================================================
Bits     Field         Reset  Description
=======  ============  =====  ===================================================================
[23:0]   zero          0      ignored, read 0
[24]     FORCE_STRICT  0      1: every request accepted at the issue port is strict, whatever
                              ``host_issue_relaxed`` says (section 3)
[31:25]  zero          0      ignored, read 0
=======  ============  =====  ===================================================================

FORCE_STRICT keeps every rule of section 7.1. A write takes effect at the
edge at which its data phase completes: a request accepted at that same edge
still sees the old value, and every request accepted at a later edge sees
the new one. A read in the address phase that follows the write returns the
written value, and a read through wait states returns the value at the edge
at which it completes. Bit 24 reads 0 at every other offset.

With FORCE_STRICT at 1 every request joins its domain's issue order, so
the throughput of section 6.2 needs traffic spread over several domains, as
for strict requests. A request to a domain stopped by a tag context parity
error (section 9.3) is held until reset whatever its flag, as a strict one
is.

FORCE_STRICT is cleared by every reset (section 8) and is held at 0 while
``test_mode`` is high, so it is never an unknown state in test and reads 0
after a scan test. A reset therefore opens the issue port with the field at
0, and the first request can be accepted at edge 8 of the release (section
8.2), whether or not a write to ORDER_CTRL made after the release has
completed by then. **A host that relies on FORCE_STRICT issues no
request after a reset until its write to ORDER_CTRL has completed**, and
this holds after every reset, not only after power-up.

7.4 Counters
------------

Each counter adds all events of its kind, up to four per cycle when banks
or links report together, and holds at 0xFFFF. The block sees a credit wait
at the edge at which valid meets a full receive FIFO, a completion at its
write in the bank (section 9.1), and a line event when the bank registers the
line of a retire read (G+2 in section 11.2). Each counter takes an event two
edges after the block sees it. A CLEAR whose write completes at or before
that edge keeps the event, and a later one clears it. The events are the
following:

- ERR_CORRECTED and ERR_UNCORRECTED count lines, not beats. A line with one
  corrected and one uncorrectable beat counts in both.
- ERR_CORRECTED, ERR_UNCORRECTED and ERR_PARITY take a line at its retire
  read, which can be any number of cycles before the host port shows it
  while ``host_line_ready`` is low.
- ERR_SPURIOUS, ERR_DUPLICATE and ERR_MALFORMED count completions
  (section 9.1).
- ERR_CREDIT counts one for each link and edge at which valid is high while
  the receive FIFO of the link is full, that is, for each cycle a beat
  waits because it was sent beyond the credit. A controller that keeps to
  its credits never adds to it.
- ERR_PARITY counts tag context entries read with a parity error.

ERR_LOG records the last line read for retire with an uncorrectable error
or a parity error, at the edge at which its counter takes it. A line with
both is logged once, as parity. A line logged in the cycle of a clear is
kept.

7.5 MBIST
---------

A write of 1 to BIST_CTRL[0] sets STATUS.bist_busy and closes the issue and
link ports. Their ready outputs fall after the next edge, so a handshake at
that edge is still accepted. Eight cycles after the write the block checks
that it is idle. If it is, all MBIST controllers start, BIST_RESULT and
STATUS.bist_done are cleared, and the test runs. If it is not, the start is
refused, STATUS.bist_refused is set, bist_busy falls and the ports reopen.
The wait lets any issue or beat accepted just before the ports closed show
in the idle state.

A second start whose write completes at the eighth edge after that of the
first, or earlier, is ignored. A start written while a test runs is refused
and sets bist_refused. In both cases the pending start or the running test
goes on unchanged.

A test runs March C- over all SRAMs, about ten operations per address, and
ends within 3,000 cycles of the write. At the end bist_busy falls, bist_done
is set, BIST_RESULT holds one bit per failing SRAM and the ports reopen.
From the second edge after the write until bist_busy falls,
``host_issue_ready`` and every ``linkK_ready`` are low. The register port
works normally during a test. After a test the SRAM contents are not
specified, which does not matter because every tag is free.

7.6 Error Injection
-------------------

A write to INJECT with bit 0 set arms one injection with the fields of that
write. A write to INJECT while it is armed is ignored, so the fields stay
fixed until the injection is taken. A write with bit 0 clear updates the
fields without arming.

With ``ctx`` clear, the injection applies to the next line written in the
target bank, strict or relaxed. Completions that are discarded are not
written and do not take it, and neither do MBIST writes. The codeword of the
selected beat is written with bit_a flipped, and with ``double`` set also
bit_b. Equal indices flip one bit. The codeword bits are numbered as follows.

=========  ======================================
Index      Bit
=========  ======================================
0-127      data bit 0 to 127 of the beat
128-136    check bit 0 to 8 of the beat
137        poison (beat 0 only)
138-144    length bit 0 to 6 (beat 0 only)
145-146    link bit 0 to 1 (beat 0 only)
147        malformed (beat 0 only)
148-255    no bit
=========  ======================================

For beats 1 to 3, indices from 137 up flip nothing. A single flipped bit is
corrected, and two flipped bits in one codeword are detected as
uncorrectable (section 9.2).

With ``ctx`` set, the injection flips entry bit bit_a[5:0] of the next entry
written into a tag context SRAM, and of the oldest one when several SRAMs
are written in one cycle. bit_a[7:6], ``double``, ``beat`` and ``bank``
are ignored, and indices 34 to 63 flip nothing. Entries are written for each
relaxed issue, and for a strict tag when the next strict issue to its domain
arrives. A flipped entry is only seen when it is read from the SRAM. A read
served from the write buffer or from the tail flops of the domain is not
affected.

The injection is taken at the write, INJECT[0] then falls, and a new
injection can be armed. A line written within 4 cycles after the write to
INJECT may or may not take it.

8 Reset
=======

8.1 Assertion
-------------

``rst_n`` is asynchronous and active low, and ``clk`` must run while it is
low. Let E1 be the first rising edge after the fall of ``rst_n``. The top
logic resets at E2 and the banks at E4. The ready and valid flops are reset
only at E2, so a handshake can still complete at E1 and at E2. Such
transfers are discarded by the reset, like all transfers already in the
block. After E2 all ready and valid outputs are low, and no credit is
returned.

8.2 Release
-----------

Let edge 1 be the first rising edge at which ``rst_n`` is sampled high. The
release proceeds as listed below.

====  =========================================================================
Edge  Event
====  =========================================================================
2     synchronizer output high
3     top reset low, the top logic runs from edge 4
4     bank reset high at the bank inputs
5     bank reset low, the bank logic runs from edge 6
6     opening delay ends
7     ready outputs registered high, the block is open from edge 8
====  =========================================================================

The ready outputs are low at all edges up to and including edge 7. Each ready
output is high from edge 8 when its own conditions hold, so the first
handshake on a link or the issue port can be at edge 8, two edges after the
banks run. The block is open at all edges from edge 8 on, until an MBIST start
closes it (section 7.5).

After a reset all tags are free, all registers hold their reset values, and
no line, beat or credit survives. From release 2.1 this includes
ORDER_CTRL.FORCE_STRICT, so relaxed requests are taken as relaxed again
until the field is written (section 7.3). The SRAM contents are kept but never used
before they are written.

8.3 Register Port Around Reset
------------------------------

An address phase is taken whenever ``ahb_hready`` is high, also while the
register logic is in reset, and such a transfer is held with
``ahb_hreadyout`` low until the logic leaves reset and is then performed.
The register logic runs from edge 4 of the release, so a transfer whose
address phase is at edge 2 completes at edge 4 after one wait state, and one
at edge 3 completes at edge 4 with no wait state.

An address phase at edge 1 cannot be told from one made during the reset.
It is not held: its data phase completes at edge 3 with OKAY, a write in it
has no effect and read data is undefined. Integration must present no
address phase before edge 2. A master reset through its own synchronizer
needs three or more stages for this, because the block's synchronizer can
take the rise of ``rst_n`` up to one period later than the master's, and
the two can resolve it a further edge apart.
A data phase that ends at E1 completes normally, and a write in it is then
undone by the reset.

8.4 Minimum Length
------------------

``rst_n`` must stay low for at least 4 rising edges of ``clk``. This covers
the top reset at E2 and the bank reset at E4, so all registers of both
levels has been reset before the release starts.

8.5 Neighbours
--------------

There is one clock domain and one reset, which always resets the whole
block. The link controllers, the host and the AHB-Lite master must be reset
with the block, because the credit count of section 4.3 and the open
requests cannot survive a reset on one side only. A link controller restarts
with 4 credits and with a new group.

9 Errors
========

9.1 Completion Outcomes
-----------------------

The block checks each complete line when it is written in its bank, at the
earliest four edges after its last beat. The outcomes are listed below.

=================================  ===================  ======  =====  ===============  =======
Case                               Delivery             Poison  Error  Counter          ERR_LOG
=================================  ===================  ======  =====  ===============  =======
tag issued, not yet written        line delivered       beats   0      none             no
single-bit error in a codeword     corrected line       beats   0      ERR_CORRECTED    no
two-bit error in a codeword        line delivered       1       1      ERR_UNCORRECTED  yes
malformed group                    line delivered       beats   1      ERR_MALFORMED    no
tag free                           discarded            n/a     n/a    ERR_SPURIOUS     no
tag already written, not retired   discarded            n/a     n/a    ERR_DUPLICATE    no
tag retired, line not delivered    discarded            n/a     n/a    ERR_SPURIOUS     no
tag context parity error           line delivered       beats   1      ERR_PARITY       yes
=================================  ===================  ======  =====  ===============  =======

In the table "beats" means the OR of the poison bits of the beats. A
completion whose first beat is accepted at or before the issue handshake of
its tag is never the line of that request. It is discarded at its write and
counted in ERR_SPURIOUS, however long it waits before the write (section
10.1, cases 4 and 22). A completion whose first beat is accepted after the
issue handshake is that request's completion.

A tag is retired when it is granted for delivery. A second completion for a
tag is counted in ERR_DUPLICATE only if it is written before that retire. It
is counted in ERR_SPURIOUS if it is written after the retire, and also if
its first beat already holds a slot in the bank when the tag is retired,
even when the tag has been issued again by the time of the write (section
10.1, case 21). Exactly one of the two counters advances, and the first line
is delivered unchanged.

The retire itself cannot be seen at the ports, but a line that is presented
on ``host_line_valid`` has been retired. A second completion whose four
beats are all accepted while its tag's line waits on the host line port is
therefore spurious, also when the tag is issued again before its write. For
one whose write may fall on either side of the retire, the verifier must
accept either counter.

A malformed line holds valid codewords, so it causes no ECC event by itself.
Its data and length are not specified.

9.2 ECC
-------

Each beat is protected by its own SEC-DED codeword, and the codeword of beat
0 also covers poison, length, link and the malformed flag. A single-bit error
in a codeword is corrected in the data and in those flags. A two-bit error is
detected. The data of that beat is then not specified, the other beats are
delivered corrected, and poison and error are set. If the two-bit error is in
beat 0, the length and ERR_LOG.link are not specified either. Errors of three
or more bits in one codeword are not specified.

9.3 Tag Context Parity
----------------------

Each tag context entry carries even parity. If an entry read for a retire
has a parity error, the line of that tag is delivered with
``host_line_error`` set, and its host ID and domain are not specified.
STATUS.fatal is set until reset, ERR_PARITY counts and ERR_LOG records the
tag. If the tag was the head of a strict list, its domain stops. No further
strict line of that ordering domain is delivered until reset, and strict
issues to it are still accepted, so their tags stay outstanding. A parity
error on a relaxed entry stops no domain. Software must reset the block after
a fatal error.

10 Collisions
=============

10.1 Cases
----------

The table below gives the outcome wherever two requests meet on one address
or resource.

===  ======================================================  ========================================================
No.  Case                                                    Outcome
===  ======================================================  ========================================================
1    completions from two or more links to one bank          The bank is granted round robin for a whole completion,
                                                             and given up early while that link's receive FIFO is
                                                             empty. The order of their writes is free and none is
                                                             lost.
2    two completions for one tag, on one or two links        The first written is kept and the second is discarded as
                                                             in section 9.1. Which of two racing ones is first is free.
3    a completion written in the cycle its tag is read       The read goes first. The completion is then discarded
     for retire                                              as spurious, as in case 21.
4    a completion whose beats are all accepted at or before  Discarded as spurious at its write (section 9.1).
     the issue handshake of its tag and written after it
5    a completion for a tag after its line was delivered     It is taken as the completion of the new request, which
     and the tag was issued again                            the block cannot tell apart. A link must never send it.
6    strict issue to a domain in the cycle its only strict   The new tag becomes head and tail of the domain and is
     tag is granted                                          delivered after the granted tag.
7    strict issue to a domain in the cycle its head is       The new tag joins the tail and issue order is kept.
     granted, with more tags in the list
8    relaxed issue in the cycle a line of its domain is      No effect, relaxed tags are not linked.
     granted
9    beats of a completion out of index order                Accepted, and the line is assembled by index.
10   a beat sent without a credit                            Ready is low and the beat waits. ERR_CREDIT counts.
11   ``host_line_ready`` low with lines waiting              Grants stop while 5 lines are queued or in flight, and
                                                             beats back up into the link FIFOs. Nothing is lost.
12   AHB access during MBIST                                 Normal, except that a start is refused (section 7.5).
13   MBIST start while a start is pending or a test runs     Ignored while pending, refused with bist_refused set
                                                             while a test runs. The first start goes on unchanged.
14   MBIST start with a tag outstanding or a line in         Refused after the wait, bist_refused set, and the ports
     flight                                                  reopen.
15   MBIST start in the cycle of an issue or beat            The transfer completes. The start is refused after the
     handshake                                               wait if a tag is then outstanding or a slot holds beats.
16   a write to INJECT while armed                           Ignored.
17   an injection armed within 4 cycles of a line write      That line or the next one in the bank takes it. The
     in the target bank                                      order is free.
18   a counter event near a CLEAR of it                      Kept or cleared as given in section 7.4.
19   an uncorrectable error and a parity error on one line   Logged once in ERR_LOG, as parity.
20   several requesters ready in one cycle                   One grant per cycle, round robin. The order between
                                                             domains and relaxed lines is free.
21   a second completion for a tag that is still being       Discarded as spurious at its write, even when the tag
     assembled or waits in a slot when the tag is retired    has been issued again by then.
22   a completion whose first beat is accepted at or before  Discarded as spurious at its write (section 9.1). A
     the issue handshake of its tag and its last beat after  completion whose first beat is accepted after the issue
     it                                                      handshake of its tag is that request's line.
23   two lines of one link waiting in one bank               Each new line of the link takes whichever of its two
                                                             slots is free. The order of the two writes is free.
24   a write to ORDER_CTRL completing at the edge of an      The request takes the old FORCE_STRICT (release 2.1).
     issue handshake                                         Requests from the next edge on take the new one.
25   FORCE_STRICT changed with tags outstanding              Each tag keeps the class it was issued with. Relaxed
                                                             tags issued before a set still leave as relaxed lines.
===  ======================================================  ========================================================

10.2 Reset During Each Case
---------------------------

A reset ends all cases above, with the following results:

- Beats, groups and lines in flight are lost, and all tags are free. A
  partial group is dropped, and the link starts a new group after reset.
- Credits are not returned for lost beats. The link controller, reset with
  the block, starts again with 4 credits.
- A running MBIST stops, and STATUS, BIST_RESULT and bist_done return to 0.
  The SRAM contents are not specified.
- An armed injection is dropped and INJECT returns to 0.
- Counters, ERR_LOG, STATUS.fatal and stopped domains are cleared.
- ORDER_CTRL.FORCE_STRICT is cleared (release 2.1), so a host that relies on
  it writes it again before it issues (section 7.3).
- A register access follows section 8.3.

11 Partition Ports
==================

11.1 Port List
--------------

The ports of ``rob_bank`` are listed below. A bank-local tag is tag[7:0] of
the 10-bit tag, and the bank number is fixed by the instance.

=====================  ===  =====  ==================================================================
Port                   Dir  Width  Description
=====================  ===  =====  ==================================================================
``clk``                in   1      clock
``rst_n``              in   1      synchronous reset from the top, registered once in the bank
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      scan mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``xbar_valid``         in   1      one beat from the crossbar
``xbar_link``          in   2      link of the beat
``xbar_data``          in   128    beat data
``xbar_tag``           in   8      bank-local tag of the group
``xbar_beat``          in   2      beat index
``xbar_poison``        in   1      beat poison
``xbar_length``        in   7      line length, meaningful when xbar_beat is 0
``xbar_last``          in   1      fourth beat of the group
``xbar_bad``           in   1      the group is malformed
``xbar_stale``         in   1      first beat of a group accepted at or before the issue of its tag
``xbar_slot_free``     out  4      one slot of the link was released (pulse per link)
``alloc_valid``        in   1      a tag was issued
``alloc_tag``          in   8      bank-local tag
``alloc_relaxed``      in   1      relaxed ordering
``retire_valid``       in   1      read the line of retire_tag, not registered at the boundary
``retire_tag``         in   8      bank-local tag
``done_valid``         out  1      the line of done_tag was written at this edge
``done_tag``           out  8      bank-local tag
``done_relaxed``       out  1      relaxed flag of the written tag
``relaxed_valid``      out  1      a relaxed candidate is offered
``relaxed_tag``        out  8      written, relaxed, allocated tag
``line_valid``         out  1      corrected line
``line_data``          out  512    line data, beat b in bits [128b+127:128b]
``line_poison``        out  1      stored poison or an uncorrectable beat
``line_error``         out  1      stored malformed flag or an uncorrectable beat
``line_length``        out  7      stored length
``line_link``          out  2      stored link
``err_inject_arm``     in   1      arms one injection for the next line written (pulse)
``err_inject_beat``    in   2      beat whose codeword is flipped
``err_inject_double``  in   1      flip bit_b as well
``err_inject_bit_a``   in   8      codeword bit index (section 7.6)
``err_inject_bit_b``   in   8      second codeword bit index
``err_inject_taken``   out  1      the injection was applied (pulse)
``err_corrected``      out  1      a line was read with a corrected beat (pulse)
``err_uncorrected``    out  1      a line was read with an uncorrectable beat (pulse)
``err_spurious``       out  1      a completion for a tag not allocated was discarded (pulse)
``err_duplicate``      out  1      a completion for a tag already written was discarded (pulse)
``err_malformed``      out  1      a malformed line was written (pulse)
``bist_start``         in   1      starts MBIST (pulse)
``bist_busy``          out  1      MBIST running
``bist_done``          out  1      last test finished, cleared at a start
``bist_fail``          out  5      per SRAM, 0 to 3 data, 4 check
``bist_idle``          out  1      no slot holds beats and no write is pending
=====================  ===  =====  ==================================================================

All outputs come from registers, each ``scan_out`` bit from the last flop
of its chain. All inputs except
``retire_valid`` and ``retire_tag`` is registered at the boundary. The
budgets are given in *Timpanogos-ROB Specification*, section 6.2.

11.2 Rules
----------

The crossbar sends at most one beat per cycle. The beats of one link's group
arrive in group order, and groups of different links may interleave. A bank
has two slots for each link. The crossbar holds two slot credits per link
and bank after reset, spends one on the first beat of a group, and gets one
back for each ``xbar_slot_free`` pulse of that link. It does not send a first
beat without a credit.

The tag state of the bank follows these rules:

- ``alloc_valid`` marks the tag allocated, clears its written flag and
  records its relaxed flag.
- A complete line is written when no retire read is made in that cycle. It
  is discarded if its tag is not allocated, if its first beat came with
  ``xbar_stale``, or if its slot held the tag when the tag was allocated or
  retired (``err_spurious``), and if its tag is already written
  (``err_duplicate``). Its slot is released in either case, and
  ``xbar_slot_free`` pulses for its link.
- A written line sets the written flag and raises ``done_valid`` with its tag
  and relaxed flag at the edge of the write.
- If ``retire_valid`` is high in the cycle that begins at edge G, the SRAMs
  capture the address at G+1, and the allocated and written flags of the tag
  are cleared at G+1. The corrected line is registered on ``line_*`` at G+2,
  together with ``err_corrected`` and ``err_uncorrected``.
- The relaxed candidate is a written, relaxed, allocated tag, picked round
  robin. A tag being retired in the cycle is excluded, and a line written in
  the cycle becomes a candidate from the next edge.
- From release 1.1 an offered candidate stays offered until it is retired
  (*Timpanogos-ROB Specification*, section 12). The tag being retired in a
  cycle is not picked at the edge that ends the cycle, but the offer in that
  cycle is the retired tag at every relaxed grant, and the top masks the
  bank's request in it.

``retire_valid`` is not raised during MBIST, and ``bist_start`` is only
given when ``bist_idle`` is high in all banks and no tag is allocated.
