.. ---------------------------------------------------------------------------
.. plan.rst : specification of the completion reorder buffer
.. ---------------------------------------------------------------------------

============================
Timpanogos-ROB Specification
============================

1 Design
========

Timpanogos-ROB is the completion reorder buffer of a memory-fabric host
bridge. The host issues a request and is given one of 1,024 tags. The
completion for that tag comes back on one of four links as four 128-bit
beats, in any order relative to other completions. The block stores each
completed line and hands it to the host as one 512-bit line. Strict
completions are delivered in issue order within their ordering domain.
Relaxed completions are delivered once they are stored.

The block is built in the ASAP7 PDK for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). It has one clock (``clk``) and one asynchronous reset
(``rst_n``). It moves one 64-byte line in and one line out per cycle
(64 GB/s) when the completions are spread over the banks and the domains.

The design has two levels. The partition ``rob_bank`` stores the lines of a
quarter of the tags and is placed four times, as ``u_bank0`` to ``u_bank3``.
Bank k holds tags 256k to 256k+255, so the bank of a tag is tag[9:8] and the
bank-local tag is tag[7:0]. The top level ``rob_top`` holds link receive, the
crossbar, the tag allocator, the tag context, ordering control, the host
output and the register port.

What is seen at the ports and registers is specified in *Timpanogos-ROB
Interface Specification*. The ordering protocol and the retire pipeline are
model-checked as described in *Timpanogos-ROB Ordering Models*.

2 Units
=======

The units of both levels are listed in the table below.

=================  ===================  =====  ==============================================  ============================================================
Unit               Module               Level  Storage                                         Function
=================  ===================  =====  ==============================================  ============================================================
Link receive       rob_link_rx (x4)     top    pin register and 4-beat FIFO per link           accepts beats, returns credits, groups beats in fours
Crossbar           rob_xbar             top    output register per bank, slot credits          steers beats to bank tag[9:8], round robin per completion
Bank assembly      rob_bank_assembly    bank   input register, 8 line slots (2 per link)       encodes each beat, assembles lines
Line store         rob_bank_store       bank   4 x fakeram_256x128, 1 x fakeram_256x64         write arbiter, spurious and duplicate discard, read capture
Bank tag state     rob_bank_tags        bank   allocated, done, relaxed flags (256 each)       done notices, relaxed candidate picker
Line read          rob_bank_read        bank   line output register                            SEC-DED correction of each beat
Tag allocator      rob_alloc            top    free vector (1,024)                             offers one tag per cycle, rotating over banks
Tag context        rob_tagctx           top    4 x fakeram7_256x34, 5-entry write buffer       host ID, domain, relaxed flag and next tag of every tag
Ordering control   rob_order            top    per-domain lists, complete vector (1,024)       notice match, one-cycle retire grant, head advance
Host output        rob_host_out         top    output queue of 5 lines                         merges line and tag context fields, host line port
Register port      rob_regs             top    register file, 7 error counters                 AHB-Lite slave, MBIST start, error injection
MBIST              rob_mbist            both   one controller per bank, one at the top         March C- on each SRAM
=================  ===================  =====  ==============================================  ============================================================

The reset synchronizer (``rob_reset_sync``), the clock gate
(``rob_clock_gate``) and each SRAM type sit behind a wrapper of their own.
The SEC-DED encoder and decoder (``rob_secded_enc``, ``rob_secded_dec``) are
shared by assembly and line read.

2.1 Ordering domains
--------------------

The number of ordering domains is the parameter ``NUM_DOMAINS`` of
``rob_pkg``, which takes 16, 32 or 64 and is 32 by default. It sizes the
per-domain state at the top and the grant arbiter, but not the throughput.
Its value is fixed after the first synthesis so that the top comes nearest
its cell estimate. Domain fields are 6 bits wide at all ports. Ordering uses
the low log2(NUM_DOMAINS) bits, so domains that share those bits are ordered
as one.

2.2 SRAMs
---------

The SRAMs are the PDK's fakeram views, listed below. They are single-port
with a one-cycle read and no write mask, so a line is written whole from a
complete slot and a tag context entry is written whole.

===============  ============  =============  =====  ================================
View             Words x bits  Size (um)      Count  Use
===============  ============  =============  =====  ================================
fakeram_256x128  256 x 128     16.72 x 84.00  16     line data, beat m in SRAM m
fakeram_256x64   256 x 64      16.72 x 42.00  4      check bits and line flags
fakeram7_256x34  256 x 34      8.93 x 42.00   4      tag context, SRAM j holds bank j
===============  ============  =============  =====  ================================

All SRAM pins are on the left edge, on M4, with the read data in the lower
half and the address, enables and clock near the top. The views carry
typical timing only, so the SRAMs are timed with a 10% derate, and the
timing figures below that rests on them is an estimate. The wrapper places a
mux in front of each SRAM that gives a retire read priority over a write and
hands the SRAM to MBIST during a test. The design reads ``rd_out`` only in the
cycle after a read.

2.3 Line code
-------------

Each beat is protected by a SEC-DED code with 9 check bits over its 128 data
bits, computed when the beat arrives in its slot. The codeword of beat 0 also
covers 11 line flags (poison, length[6:0], link[1:0], malformed), so an upset
in a flag is corrected like one in the data. Poison may arrive with any beat,
so the flags are final only when the line is complete. Their share of the
check bits is therefore added into beat 0's check bits by XOR when the line
is written, which the linearity of the code allows.

The check SRAM word holds the following fields.

=======  ==============================
Bits     Content
=======  ==============================
[8:0]    check bits of beat 0
[17:9]   check bits of beat 1
[26:18]  check bits of beat 2
[35:27]  check bits of beat 3
[36]     poison
[43:37]  length
[45:44]  link
[46]     malformed
[63:47]  zero
=======  ==============================

3 Ordering
==========

Each domain keeps its strict tags as a linked list. The head and tail tags
are held in flops and the next tag of each list member is held in the tag
context. Relaxed tags are not linked, but they have a tag context entry for
the host ID and domain that go out with the line.

The tag context entry is 34 bits wide, as listed below.

=======  ===================================
Bits     Field
=======  ===================================
[15:0]   host ID
[21:16]  domain (6 bits, as issued)
[22]     relaxed
[32:23]  next tag
[33]     even parity over [32:0]
=======  ===================================

The allocator offers the lowest free tag of the next bank in turn, and skips
a bank with no free tag. An offered tag leaves the free vector one edge after
the offer, from the offer register, and the search masks it out for that
cycle. The issue handshake therefore reaches only the offer, issue and
allocation registers, not the 1,024 flops of the free vector.

The issue fields are registered at the pins, and the ordering control acts
on an issue one edge after its handshake. The entry of a strict tag can only
be written once its successor is known. Until then the tail entry of each
domain stays in flops. A strict issue to a non-empty domain writes the old
tail entry, now with its next tag, into a 5-entry write buffer, and a
relaxed issue writes its own entry there. At most one write enters the
buffer per cycle, and in each cycle every SRAM that is not being read writes
the oldest entry held for it, so up to four entries leave together. An SRAM
gets at most two entries in four cycles, because the banks are issued in
turn, so at full rate its entries wait only while it is read in most cycles,
which the retire rate does not allow. Three writes can still arrive after
the buffer reports its state, so the issue port is closed while fewer than
three entries are free.

Each line written in a bank sends a done notice (tag and relaxed flag) in
the cycle of its write. Strict notices set the tag in a 1,024-bit complete
vector. Up to four notices per cycle are compared with the head of each
domain, and a match, or a head already marked complete, sets the domain's
ready flag.

The retire grant picks one requester per cycle, round robin over the
NUM_DOMAINS ready flags and the four banks' relaxed candidates, from
registered flags only. A grant is made only while the output queue has a
free place counting the lines already in flight. The grant register drives
the bank read and the tag context read in the next cycle.

When a domain head is granted, its entry is read and resolved two edges
after the grant, and the next tag becomes the head. Its ready flag is set at
once from the complete vector or from a notice of that cycle. A domain can
therefore retire at most every third cycle, and full rate needs three
requesters ready at once. The retire read has two bypasses, because in both
cases the SRAM row is not written yet:

- When the head is also the tail, the entry comes from the tail flops and
  the domain is emptied at the grant. A strict issue to the same domain in
  that cycle becomes both head and tail of the emptied domain.
- When the write buffer holds the tag, the buffered entry is used.

The tail flops take precedence over the buffer, and the buffer over the
SRAM.

A bank offers one relaxed candidate at a time, chosen round robin from its
written, relaxed and allocated tags. In every cycle the pointer moves to the
tag above the one picked, and the next pick is the first candidate at or
above the pointer, wrapping from 255 to 0. One pass of the pointer thus
offers each waiting relaxed line of the bank once, in tag order. Under
contention from the other relaxed lines of its bank, a ready relaxed line
therefore waits behind at most one grant of each other tag of its bank, 255
grants in all, before each offer. The candidate register lags the grant by
one cycle, so a bank is masked for the cycle after its candidate is granted
to avoid granting the same line twice. An offer in a cycle in which the
retire grant does not take the bank, the masked cycle among them, is lost,
and the line waits for its offer in the next pass. The picker does not
bound the number of such passes, so the wait of a relaxed line also depends
on how often its bank is granted. Release 1.1 holds the offered candidate
until it is granted and bounds the wait (section 12).

A tag goes back to the free vector only at the host line handshake that
delivers its line. A tag is therefore not reissued while its line waits in
the output queue.

A parity error in an entry read for a retire marks the line with an error,
sets the fatal status and counts the event. For a strict head the next tag is
not followed, and the domain stays stopped until reset.

4 Pipeline and Latency
======================

The table below gives the path of a strict completion that is at the head of
its domain and meets no contention. Edge 0 is the clock edge of the
handshake of its last beat.

====  =========================================================  =============================
Edge  Stage                                                      Place
====  =========================================================  =============================
0     beat in the link pin register and RX FIFO                  top, notch edge
1     crossbar output register                                   top, notch inside corner
2     bank input register                                        bank, left edge
3     beat encoded into its slot, line complete                  bank
4     SRAM write, done notice register, slot released            bank
5     notice matched, domain ready flag set                      top, ordering control
6     retire grant register, retire request to the bank          top, ordering control
7     bank SRAMs and tag context SRAM capture the read address   bank and top
8     corrected line register, tag context entry resolved        bank top edge, top
9     host line register (head of the output queue)              top, host strip
10    output handshake                                           host port
====  =========================================================  =============================

The handshake at edge 10 is one cycle inside the latency bound given in
*Timpanogos-ROB Interface Specification*, section 6.

The retire request (``retire_valid``, ``retire_tag``) is the one partition
input that is not registered at the boundary. It drives the SRAM enable and
address through the wrapper's mux, so the SRAM's own input register is the
stage of edge 7. Registering it at the boundary would move the output
handshake to edge 11 and leave no reserve.

A retire read has priority over a write in the bank, so the read latency is
fixed. A complete slot waits for a cycle without a read, and its done notice
leaves only with its write, so a line cannot be read before it is written.
Each link has two slots in each bank, so it can fill its next completion into
a bank while the previous line there waits for its write. A new line takes
whichever slot of its link is free, since the write arbiter may write the
later line first. A slot that holds a tag when the tag is allocated or
retired is discarded at its write. A first beat that is still in a link
receive FIFO one edge after the issue handshake of its tag is marked there,
and the mark travels with it to the bank (``xbar_stale``), so every
completion whose first beat was accepted at or before the issue handshake
is discarded too, however long it waits upstream. A completion that began
before its issue, or a second completion of a retired tag, is therefore
never delivered as the line of a new request.

Each bank takes one beat per cycle, so full rate needs the four links to send
to four different banks in each cycle. The crossbar grants a bank to one
link for a whole completion, which keeps four links on four banks once they
have settled, and gives the bank up early while that link's receive FIFO is
empty. The host line register is the head of the output queue, an empty
queue is bypassed into it, and ``host_line_ready`` pops it in the same cycle,
so the host port runs at full rate and can stop in any cycle without loss.
The line merge selects the bank that the returning tag names, a top register,
and not the banks' ``line_valid`` outputs, which would reach 2,765 queue and
head flops. The bank reads that line at the grant that returns the
tag, so its line is always valid then, and an assertion in the RTL holds it.

The path from the SRAM read data through correction to the line register is
estimated at 0.9 ns in LVT and over 1 ns in RVT. It is the first path to read
after placement, and the read path is kept in LVT. The estimate rests on the
typical SRAM model.

5 Ports
=======

Port names are grouped by prefix as listed below. Widths, directions and
rules are given in *Timpanogos-ROB Interface Specification*.

===========================================  ========  ==========================================================
Prefix                                       Level     Signals
===========================================  ========  ==========================================================
``link0_`` to ``link3_``                     top       valid, ready, data, tag, beat, poison, length, credit
``host_issue_``                              top       valid, ready, host_id, domain, relaxed, tag
``host_line_``                               top       valid, ready, data, tag, host_id, domain, poison, error, length
``ahb_``                                     top       AHB-Lite slave
``clk``, ``rst_n``                           both      clock and reset
``scan_en``, ``test_mode``, ``scan_in/out``  both      scan shift, 4 chains a bank and 16 at the top
``xbar_``                                    bank      beats from the crossbar, slot release back
``alloc_``, ``retire_``                      bank      tag allocated, line read request
``done_``, ``relaxed_``, ``line_``           bank      done notice, relaxed candidate, corrected line
``err_``, ``bist_``                          bank      error injection and events, MBIST
===========================================  ========  ==========================================================

Data at the ports of both levels is registered at the boundary, with at
most a buffer between pin and register. The handshake inputs
(``link*_valid``, ``host_issue_valid``, ``host_line_ready`` and the AHB-Lite
address phase) drive only the small cone that accepts or pops in the same
cycle. No output depends on an input in the same cycle. The retire request
is the exception described in section 4.

6 Clocks, Reset and Modes
=========================

6.1 Modes
---------

The block has one clock and two modes, listed below.

=====  ======  =======  =========  ======================
Mode   Period  scan_en  test_mode  Use
=====  ======  =======  =========  ======================
func   1.0 ns  0        0          normal operation
shift  10 ns   1        1          scan shift at 100 MHz
=====  ======  =======  =========  ======================

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Cells
and nets are derated by 5% early and late, and the SRAMs by 10% because their
views have typical timing only. There are no other clocks and no clock
crossings.

Transitions on clock paths are limited to 80 ps at every corner, in both
modes and at both levels. Sign-off holds clock pins to 60 ps at the typical
corner, and the clock buffers' output transitions are 1.35 to 1.5 times as
long at SS as at TT for the same load. A tree that meets 80 ps at SS
therefore stays under 60 ps at TT.

6.2 Port Budgets
----------------

Top port budgets count from the mean clock arrival at the port registers.
The part of the cycle used outside the block is listed below.

=========================  ===============
Ports                      Outside budget
=========================  ===============
``link*``                  350 ps
``host_*``                 500 ps
``ahb_*``                  550 ps
all other ports            50% of the period
=========================  ===============

The register port registers only the address phase. Its address is
decoded there into one select flop for each readable word, and the status
inputs that a read shows are registered at every edge, so in the data phase
``ahb_hrdata`` is driven from registers through one AND-OR tree and its
port buffer. A read returns the values that the registers take at the end
of its address phase, a write completing at that edge included. The bus
inputs reach only the address phase flops and the registers that a write
sets, so every port register of the register port is clocked from an
ordinary leaf of the top's tree.

Partition budgets follow from the longest top routes to a bank. The retire
request runs about 600 um from the grant register to the farthest SRAM of
``u_bank3``, about 350 um at the top and 240 um inside the bank. At an
estimated 60 ps per 100 um of buffered route at SS, plus the clock-to-output
time of the grant register, the top part needs about 300 ps, so the retire
inputs get 450 ps outside. The 550 ps inside cover the bank route, the
wrapper's mux and the SRAM setup time, which is an estimate from the typical
model. The other partition ports are registered at the bank boundary and
need at most a pin buffer inside. They get 600 ps outside, which covers the
longest registered route (the line of ``u_bank3`` to the host line register,
about 300 um and a 4:1 merge).

The partition budgets are summarized below.

==================================================================  =======  ======
Partition ports                                                     Outside  Inside
==================================================================  =======  ======
``retire_valid``, ``retire_tag``                                    450 ps   550 ps
all other inputs                                                    600 ps   400 ps
all outputs                                                         700 ps   300 ps
==================================================================  =======  ======

6.3 Reset
---------

``rst_n`` enters a two-flop synchronizer with asynchronous assertion and
synchronous release. Its output is registered once at the top
(``reset_top_q``), which resets the top units, and once more for each bank.
Each bank registers its ``rst_n`` input again, so the banks leave reset two
edges after the top. All other registers reset synchronously, because the
ASAP7 scan flops have no reset pin. A 2-bit counter at the top
(``open_count``) keeps the ready outputs low until the banks are out of
reset. With ``test_mode`` high the synchronizer output is held high, so the
internal reset stays released during scan whatever ``rst_n`` does. The
reset distribution flops are off the scan chains and load that constant, so
scan patterns cannot exercise the synchronous reset terms of the registers.
Those are covered by the testbench's reset runs. The edges of
assertion and release, the minimum length and the outcome of transfers
around a reset are given in *Timpanogos-ROB Interface Specification*,
section 8.

6.4 Clock Gating
----------------

Clock gates are the PDK's ICGx1 cell behind ``rob_clock_gate``, with the test
enable tied to ``scan_en``. They gate data registers only (the beat positions
of the line slots in the banks, and the entries of the output queue and the
host line register at the top), which need no reset. Each partition builds
its own clock tree, and the top tree balances the top registers against the
insertion delay of the partitions.

A gate that drives a whole 553-bit line is clocked far ahead of its flops,
which shortens the cycle left to its enable. The output queue's entry gates
therefore take their enables from registers only: an entry is written
whenever a line returns, and the write pointer moves only on a push, so a
line that bypasses the empty queue leaves an unused copy in the free entry.
The host line register, whose enable follows ``host_line_ready`` in the same
cycle, has eight gates, each driving about 70 flops and placed with them.

7 Floorplan
===========

All sizes in this section are planned. The sizes are derived from the
planned cell counts below and are reset from the first synthesis and
placement.

7.1 Planned Area
----------------

The planned cell counts and areas of the two levels are listed below.

========  ======  ===============  ================  ===============
Level     Cells   Cell area (um²)  Macro area (um²)  Total (um²)
========  ======  ===============  ================  ===============
rob_bank  24,000  3,120            6,320             9,440
rob_top   22,000  2,860            1,500             4,360
========  ======  ===============  ================  ===============

The average cell area of 0.13 um² assumes one flop (DFFHQNx1, 0.29 um²) in
every four cells and about 0.07 um² for the rest, which are mostly small
gates. The top count is above the first estimate of 17,000 because its
listed storage alone is about 7,100 flops at 32 domains.

7.2 Partition
-------------

The partition is a rectangle at 53% starting utilization, counting cells and
macros over the core as the placer does. The core needs 9,440 / 0.53 =
17,812 um². The outline is 150.12 x 118.80 um (2,780 sites by 440 rows,
17,834 um²), which gives 52.9%. Its height is the SRAM height of 84 um plus a
band of 34.8 um for the read path, the line register and the top-edge pins.
Its width holds the five SRAMs side by side with three logic channels of
22.14 um between them.

The SRAMs stand along the bottom edge, flush with the core edge, at the
positions below (x from the left core edge).

===============  ===============  ======  ======  ===========  ===========
Role             View             x (um)  y (um)  Orientation  Pins face
===============  ===============  ======  ======  ===========  ===========
beat 0 data      fakeram_256x128  22.14   0.00    MX           channel 1
beat 1 data      fakeram_256x128  38.86   0.00    R180         channel 2
check and flags  fakeram_256x64   77.72   0.00    MX           channel 2
beat 2 data      fakeram_256x128  94.44   0.00    R180         channel 3
beat 3 data      fakeram_256x128  133.30  0.00    MX           channel 3
===============  ===============  ======  ======  ===========  ===========

Channel 1 runs from the left edge to the first SRAM, and channels 2 and 3
lie between the SRAM pairs. Every SRAM is flipped top to bottom (MX, or R180
for the second of a pair), so its read data pins face the upper band, where
the decoders and the line register sit. This shortens the critical read path
of section 4, and brings the address pins to the bottom, where the retire
request has ample inside budget. The SRAMs of a pair stand back to back, so
each pin edge faces a channel that holds the logic writing and reading it.
Channel 1 also holds the input register and the line slots. A halo of 2.0 um
keeps cells off the SRAM edges.

One pin plan serves all four instances, as listed below.

======  ========================================================  =====  ======
Edge    Ports                                                     Pins   Layer
======  ========================================================  =====  ======
left    ``xbar_*`` inputs, ``xbar_slot_free``                     155    M4
top     ``line_*``, ``done_*``, ``relaxed_*``                     605    M5
        ``retire_*``, ``alloc_*``, ``err_*``, ``bist_*``
        ``scan_in[3:0]``, ``scan_out[3:0]`` at the right end
right   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``            4      M4
======  ========================================================  =====  ======

The crossbar pins are centred on the left edge, so that ``u_bank1``, fed from
below, and ``u_bank3``, fed from above, need the same run in the column
channel. The line pins are ordered by bit at the same offsets in each bank,
and the control pins sit at the left end of the top edge, nearest the
ordering control. Signals route on M1 to M6. The M6 straps are the supply
pins, and M7 and above are left to the top.

7.3 Top Outline
---------------

The top is an L, a rectangle with its lower-left corner cut away as a notch
that holds the link controller. The four partitions form a 2 x 2 cluster right
of the notch, all in R0. The regions of the outline are listed below, with
the origin at the lower-left corner of the rectangle.

==================  =======  =======  =======  =======  ================================================================
Region              x0       x1       y0       y1       Contents
==================  =======  =======  =======  =======  ================================================================
notch               0.00     112.32   0.00     225.18   link controller (outside the block)
column              112.32   142.56   0.00     225.18   link receive 2 and 3, crossbar feeds
top-left region     0.00     142.56   225.18   273.78   link receive 0 and 1, crossbar, allocator, tag context, ordering,
                                                        register port, top MBIST
``u_bank2``         142.56   292.68   0.00     118.80   bank 2
``u_bank3``         304.56   454.68   0.00     118.80   bank 3
``u_bank0``         142.56   292.68   130.68   249.48   bank 0
``u_bank1``         304.56   454.68   130.68   249.48   bank 1
row channel         142.56   454.68   118.80   130.68   feeds of banks 1 and 3
column channel      292.68   304.56   0.00     249.48   feeds of banks 1 and 3
host strip          142.56   454.68   249.48   273.78   output queue, host line register, line merge
==================  =======  =======  =======  =======  ================================================================

The sizes are derived as follows.

- The channels between partitions are 11.88 um (44 rows), within the limit
  of 12 um.
- The column is 30.24 um wide, set by the tracks it needs (section 7.5). It
  lies between the notch and a partition, not between two partitions.
- The host strip is 24.30 um high, set by the horizontal tracks of the line
  merge (section 7.5).
- The width is 112.32 + 30.24 + 2 x 150.12 + 11.88 = 454.68 um, and the height
  is 2 x 118.80 + 11.88 + 24.30 = 273.78 um.
- The top-left region holds the top logic except link receive 2 and 3 (about
  2,000 cells, in the column) and the output queue (about 3,500 cells, in the
  host strip). That is 16,500 cells at 0.13 um² and the four tag context
  SRAMs, 3,645 um², or 6,878 um² at 53%. Over its width of 142.56 um it needs
  48.24 um, rounded up to 48.60 um (180 rows).
- The notch height follows as 273.78 - 48.60 = 225.18 um. Its width of
  112.32 um makes it 25,292 um², or 20.3% of the 124,482 um² rectangle. A
  narrower notch would need a taller top-left region and would shrink the
  notch faster than the rectangle.

The block area is 99,190 um². The pin sides of the top are given in
*Timpanogos-ROB Integration Notes*, section 3.

7.4 As Built
------------

The outline of run R10 differs from the plan above, as listed below.

=======================  ================  ================  =========================================
Size                     Planned           Built (R08, R10)  Reason
=======================  ================  ================  =========================================
Partition core           150.12 x 118.80   151.36 x 121.23   synthesized area at 53%, SRAM track grid
Die rectangle            454.68 x 273.78   474.93 x 291.06   larger partition, host strip
Notch                    112.32 x 225.18   123.71 x 223.02   20.0% of the rectangle
Channels                 11.88             12.0              as planned
Host strip               24.30             30.0              line merge and output queue cells
Column                   30.24             30.0              as planned
=======================  ================  ================  =========================================

Channels of 12 um route once three causes of the overflow in run R06 are
removed. The repairs buffered the lower banks' line outputs in the
channels, the only rows on their way, and pulled about 1,000 line wires
sideways through them, so these nets are kept unbuffered and rise about
140 um on M7 to the host strip (their worst slew after extraction was 236
ps against 320 ps). Synthesis merged each line bit in an AO32 feeding an
AO221, with a left and a right bank in each gate, so every bit crossed the
column channel twice. The placement stage exchanges the AND terms of the
522 pairs so that the AO32 merges ``u_bank0`` and ``u_bank2`` and the AO221
adds ``u_bank1`` and ``u_bank3``, which leaves one crossing per bit and the
function unchanged. In release 2.0 synthesis gave 426 of the pairs two left
terms of three inputs, which the AO32 cannot take; its first gate becomes an
AO33 there, so that the left banks still merge first. Without that, only 96
pairs were exchanged, the lower left bank's lines ran sideways to merge
gates up to 165 um away, and global routing overflowed the row channel.
Finally each ``host_line_data`` pin stands above the same
line pin of ``u_bank1``, where the merge of its bit ends, and the line's
control pins stand over the column channel next to the output queue's clock
gates. Global route then left 30 gcell edges over the derated capacity,
against 21,117 before.

The region above the notch holds 4,466 um² of cells, 8,427 um² at 53%, and
the top as a whole fills well under half of the free area of the L, because
the 2 x 2 partitions and their channels fix the outline.

7.5 Routing and Tracks
----------------------

Top signals route on M2 to M7, and M8 and M9 carry power only. Inside a
partition M1 to M6 are taken, and M7 is vertical in ASAP7, so a top signal
can cross a partition only vertically on M7. Horizontal top wiring runs in the
host strip, the row channel and the top-left region. The crossbar feeds each
bank at its left edge, ``u_bank0`` and ``u_bank2`` from the column, and
``u_bank1`` and ``u_bank3`` through the row channel and the column channel.
The lower banks send their lines and notices up across the upper banks on M7
to the host strip, where the four lines are merged.

A bank feed is 155 nets (151 crossbar inputs and 4 slot releases), and a
link's FIFO output to the crossbar is 153 nets. Link receive 2 sits at the
top of the column next to the crossbar, so only the output of link receive 3
runs the length of the column. The track pitches used below are 0.036 um on
M2 and M3, 0.048 um on M4 and M5, and 0.064 um on M6 and M7.

The demand at each crossing is listed below against the tracks before power
straps.

=========================  ==========  ==========  ======  ====================================================  =====
Crossing                   Direction   Layers      Tracks  Nets                                                  Use
=========================  ==========  ==========  ======  ====================================================  =====
over an upper bank         vertical    M7          2,345   597 (line and control of the bank below)              25%
column (30.24 um)          vertical    M5, M7      1,102   618 (three bank feeds, link receive 3 output)         56%
row channel (11.88 um)     horizontal  M2, M4, M6  762     310 (feeds of banks 1 and 3)                          41%
column channel (11.88 um)  vertical    M3, M5, M7  762     155 (one bank feed in each half)                      20%
host strip (24.30 um)      horizontal  M2, M4, M6  1,560   about 670 (line merge 524, control of banks 1, 3)     43%
=========================  ==========  ==========  ======  ====================================================  =====

A column of 12 um would offer 437 tracks on M5 and M7 for its 618 nets,
which is why it is 30.24 um wide. In the host strip, bit i of ``u_bank0`` and
bit i of ``u_bank1`` are 162 um apart because the banks share one pin plan,
so each line bit crosses the column channel once, after the left banks are
merged (section 7.4). The top grid's M7 straps
are planned to take at most 15% of the M7 tracks over a partition, which
leaves about 2,000 for the 597 crossing nets.

8 Power
=======

8.1 Peak Power
--------------

Peak power is that of the sustained workload, with all links and the host
port at full rate. The SRAMs are taken at one access per cycle with the
figures below.

===============  ==============  =====  ==========
View             Per macro (mW)  Count  Total (mW)
===============  ==============  =====  ==========
fakeram_256x128  4.0             16     64.0
fakeram_256x64   2.5             4      10.0
fakeram7_256x34  1.5             4      6.0
===============  ==============  =====  ==========

Logic power is planned at 0.45 uW per cell at peak activity until the power
analysis of the workload run replaces it. The resulting budget is listed
below, with currents at 0.63 V.

=================  =========  ==========  ==========  ============
Part               SRAM (mW)  Logic (mW)  Total (mW)  Current (mA)
=================  =========  ==========  ==========  ============
one bank instance  18.5       10.8        29.3        46.5
top level alone    6.0        9.9         15.9        25.2
whole block        80.0       53.1        133.1       211
=================  =========  ==========  ==========  ============

8.2 Grid
--------

The partition grid has M1 and M2 rails along the rows, M5 straps every 2.7
um and M6 straps every 5.4 um. M5 straps every 5.4 um would leave the rails
in a channel mouth beside an SRAM halo up to 4 um from a strap, and the drop
there over the partition's share in section 8.3.
The straps run over the SRAMs and connect to their M4 supply pins, and the M6
straps are the supply pins of the partition. The top grid has the same rails
and straps in its own regions, and adds M7, M8 and M9 straps over the whole
outline, connected down to the M6 straps of each partition. The M7 straps
are spaced to leave the crossing tracks of section 7.5. The supply sources
are package bumps on a 50 um array over the whole outline, alternating VDD
and VSS.

The top's straps are listed below, as built in runs R11 to R13. M8 and M9 carry
power only, and their pairs are centred on the bump rows and columns, so
every bump lands on straps of its own net.

=====  ===========  =========  =======  ====================================
Layer  Direction    Width      Pitch    Remark
=====  ===========  =========  =======  ====================================
M5     vertical     0.120 um   5.4 um   2.7 um in the partition
M6     horizontal   0.288 um   5.4 um   as in the partition
M7     vertical     0.544 um   5.4 um   about 24% of the M7 tracks
M8     horizontal   1.8 um     6.25 um  one VDD and one VSS strap a pitch
M9     vertical     1.8 um     6.25 um  one VDD and one VSS strap a pitch
=====  ===========  =========  =======  ====================================

M9 has 0.4 ohm a square in sign-off, and M8 and M9 may be at most 2 um wide.
With pairs of 1.6 um every 25 um the static drop was 8.9%, so the pairs
stand every eighth of the bump pitch.

The bump columns are centred on the rectangle. The rows start 32.02 um
above the bottom edge, so that one row clears the notch by 1 um and the arm
above the notch holds a row of each net's bumps. Sites whose pads would
overhang the notch or the die edge are left out, which leaves 48 bumps over
the block (24 VDD and 24 VSS). With the rows centred instead, the row over
the arm fell into the notch, and the top-left corner was 53 um from its
nearest VDD bump (run R11). Each bank instance lies under six bumps, at
offsets that differ between the upper and lower row and between the left and
right column. The SRAM clusters at the bottom of each bank draw the most
concentrated current, so the IR drop is checked at all four instances.

8.3 IR Drop Budget
------------------

The static IR limit is 3% per rail at 1.25 times peak power, at every
partition instance. Static drop scales with current, and the drops of the two
levels add. Sign-off measures each level at peak power, so the limit is shared
as listed below.

==============  ===============  ===================
Level           At peak          At 1.25 x peak
==============  ===============  ===================
partition       0.6% (3.8 mV)    0.75% (4.7 mV)
top             1.8% (11.3 mV)   2.25% (14.2 mV)
sum             2.4% (15.1 mV)   3.0% (18.9 mV)
==============  ===============  ===================

The top takes the larger share because it carries the current of all
instances from the bumps through M9, M8 and M7 down to the partition pins. A
partition grid only spreads its own current over 150 um.

8.4 As Built
------------

The drop at each partition instance in run R15 is listed below, at 1.25
times peak power, with the partition's own drop of 3.53 mV added.

==========  =========  =========  ===========
Instance    VDD        VSS        Worst net
==========  =========  =========  ===========
u_bank0     2.79%      2.22%      VDD
u_bank1     2.01%      2.77%      VSS
u_bank2     2.95%      2.37%      VDD
u_bank3     2.16%      2.96%      VSS
==========  =========  =========  ===========

Every instance is within the 3% limit, but not within the 2.7% that the
release aims at. Sign-off takes each partition's current at its centre, on
the M6 straps that are its supply pins, so most of the top's part is the run
along those straps from the nearest M7 strap of each net to the centre line.
At u_bank2 a VSS strap lies on the centre line and the nearest VDD strap
1.7 um from it, and at u_bank3 the other way round, since the partitions do
not stand on a whole number of M7 pitches. M8 and M9 carry the current
sideways to that line, and the vias add under 1 mV.

Three changes were tried in run R16 and not kept. Straps of 0.48 um on M9
at 48 pairs a bump pitch read 2.80% in sign-off, but their 41 nm spacing breaks the
design rule manual's 120 nm rule for M9. An M7 pair centred on each
partition with 2 um M8 and M9 straps was estimated at 2.2%, but global route
overflowed on 88 gcell edges against 10. Partition M6 straps at half the
pitch overflowed the top's global route on 2,898 edges and took the
partition's setup slack from 45 to 19 ps.

9 Test
======

9.1 Scan
--------

Every register except the two flops of the reset synchronizer, the reset
distribution flops and the spare flops is a scan flop. Each partition has
four chains between its own ``scan_in[3:0]`` and ``scan_out[3:0]``, stitched
by placement, and the top has 16 chains, each through one bank chain, a
lockup latch and a segment of the top's flops (section 13.2). Release 1.1
and earlier had one chain through the four banks and the top. In shift mode ``test_mode`` holds the synchronizer
output high, so the internal reset stays released, and ``scan_en`` enables
the clock gates, so the chain shifts at 100 MHz. The two synchronizer flops
and the reset distribution flops (one at the top, one per bank at the top
and one inside each bank) are kept off the chains, so that shifting never
resets the logic.

LVT is the main threshold voltage. SLVT is allowed for at most 25% of the
cells, from the processor's leakage budget, and RVT wherever timing allows.

9.2 MBIST
---------

All SRAMs have MBIST. Each bank has one controller that tests its five SRAMs
in parallel, and the top has one for the four tag context SRAMs. The test is
March C- over all 256 addresses with all-zeros and all-ones words, about ten
operations per address. All controllers are started together over the
register port and report a result for each SRAM.

A March test destroys the contents that outstanding tags depend on, so a
start is accepted only when the block is idle: every tag free, no bank slot
in use, the tag context write buffer and the output queue empty, and no line
in flight. A start first closes the issue and link ports, waits for any
transfer just accepted to show in the idle state, and then either runs the
test or refuses it with an error status. The ports stay closed while the
test runs. MBIST must pass in simulation of the final netlists. The register
fields are given in *Timpanogos-ROB Interface Specification*, section 7.

10 RTL Freeze
=============

The RTL of both levels is frozen at the state of commit ``325f469``, the
reset synchronizer change, with ``NUM_DOMAINS`` = 16. In run R13 the
bench alone covered 99.2% of lines and 99.1% of branches at ``rob_bank`` and
99.8% and 99.4% at ``rob_top``, against 90%. With the directed runs the
figures are 100% and 100% at ``rob_bank`` and 100% and 99.7% at ``rob_top``.
CI judges coverage with the bench at every landing. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, named in its commit and in the run record that follows it. The changes
of commit ``43de2b9`` to the output queue, the allocator and the register
port take the top's port paths off their long logic (run R14), and in run
R15 the figures above were again 99.2%, 99.1%, 99.8% and 99.4%.

The outline that the 53% starting utilization gives at freeze is listed
below (runs R08 and R10).

==========================  ======================================
Size                        Value
==========================  ======================================
Partition core              151.36 x 121.23 um, 18,350 um²
Partition die               153.52 x 123.39 um, 18,943 um²
Top die rectangle           474.93 x 291.06 um
Notch                       123.71 x 223.02 um, 20.0%
Top die area (the L)        110,642 um²
Top core area (the L)       108,993 um²
==========================  ======================================

The top outline is set by the partitions, the 12 um channels and the host
strip (section 7.4), so the top logic fills well under 53% of its core.

Both floorplans keep this outline and the partition's pin plan as fixed
settings, so a netlist change cannot move the die or a pin. The partition
core is given as 2,803 sites by 449 rows and the notch as 2,291 sites by 826
rows. The partition's pin plan is written once from the floorplan of run
R13 into the layout settings, and the floorplan check holds it to the sides
and layers of section 7.2. From release 2.0 the eight scan pins are left
out of that plan and placed by a settings file of their own (section 13.1).
The top's pins follow from the outline and the partition's pins.

11 Release
==========

Release 1.0 of Timpanogos-ROB is commit ``a64559f``. It holds the RTL frozen
as in section 10, the outline and pin plan of section 10 as fixed settings,
and the hand-off views of *Timpanogos-ROB Integration Notes*, section 10. Run R18 signed it off from a
clean clone, at both levels and with the release bars, and built the
hand-off views on the same layout. The figures of the release stand in the
README and in the integration notes, and what was left open is listed in
*Timpanogos-ROB Design Review*, section 3, and in the sign-off's pending
list. A later change to ``rtl/``, the constraints or the layout settings
makes a new release, with a run of its own.

Release 1.1 is commit ``6df585c`` (section 12). Run R22 signed it off from a
clean clone, at both levels and with the release bars, and built its
hand-off views. Run R21 rebuilt release 1.0 from a clean clone and signed it
off again with release 1.0's configurations, with the layouts and figures
of run R18.

Release 2.0 is commit ``975c566`` (section 13). Run R25 signed it off
from a clean clone, at both levels and with the release bars, and built its
hand-off views. Releases 1.0 and 1.1 are rebuilt from their own commits by
``make signoff`` on a clean clone.

Release 2.1 is commit ``62eb9b9`` (section 14). Run R27 built release 2.0's
layouts from a clean clone, found them equal to run R25's digest, made the
metal-only ECO of the top on them, and signed off ``rob_bank``, ``rob_top``
and ``rob_top-eco2`` with every own check, the ECO's configuration also with
the release bars, and built its hand-off views from the ECO database. Run R26 rebuilt
release 2.0 from a clean clone with run R25's placed cells and fill.

Release 2.2 is commit ``804f70d``, a new netlist and layout of both levels
(*Timpanogos-ROB Integration Notes*, section 12). Run R39 signed it off
from a clean clone, at both levels and with the release bars, and built
its hand-off views, whose models agree with flat timing within the 5 ps of
the hand-off check. ``make signoff`` at the head builds release 2.2.

12 Release 1.1
==============

Release 1.1 changes one rule of the bank, the relaxed candidate picker of
section 3, and nothing at the ports of either level. It is made as an ECO
on the layout of release 1.0, which stays buildable as it was: ``rtl/``,
``tb/``, the constraints and the layout scripts of release 1.0 are not
edited, and the changes stand beside them as patches in ``eco/`` and as a
scripted ECO stage (section 12.5).

12.1 Held Candidate
-------------------

A bank offers one relaxed candidate at a time on ``relaxed_valid`` and
``relaxed_tag``. From release 1.1 the offered candidate is held: it stays
offered until the retire grant takes it, and only then does the pointer move
past it. In release 1.0 the pointer moved in every cycle, so an offer that
met a cycle in which the retire grant did not take the bank was lost.

The candidate register of the bank holds ``relaxed_valid``,
``relaxed_tag`` and the pointer, which is always the tag above the last one
picked. In each cycle the bank computes

- *take*: ``retire_valid`` is high and ``retire_tag`` equals
  ``relaxed_tag``, so the retire request of this cycle is the grant of the
  offered candidate;
- *hold*: ``relaxed_valid`` is high and *take* is false.

With *hold*, the candidate register keeps its value at the next edge.
Without it, the register is loaded as in release 1.0: the pick is the first
candidate at or above the pointer, wrapping from 255 to 0, the pointer
moves to the tag above the pick, and a pick that equals the tag being
retired in the cycle is not offered. Reset clears ``relaxed_valid`` and the
pointer as before.

A candidate is a written, relaxed, allocated tag. The held tag stops being
one only by its retire, since no other event clears its flags while it is
allocated:

- Retired: the retire request clears the allocated and written flags at the
  next edge, and it is the *take* of the held tag, so the hold ends at the
  same edge.
- Discarded: a second completion of the held tag is discarded as a
  duplicate, and a completion that reaches a stale slot is discarded at its
  write. Neither writes the flags, so the held tag stays a candidate and
  stays offered.
- Reissued: a tag is issued again only after the host line handshake that
  delivers its line, which follows its retire.
- MBIST: a test starts only with no tag allocated (*Timpanogos-ROB
  Interface Specification*, section 11.2), so every held tag has been
  retired before it, and no retire request and no candidate are made while
  it runs.
- Reset: clears ``relaxed_valid``.

12.2 The Pipeline around a Held Candidate
-----------------------------------------

The retire grant at edge G, in the cycle that ends there, registers the
retire request, which reaches the bank in the cycle from G to G+1. The
bank's candidate register therefore still shows the granted tag in that
cycle, as in release 1.0, and the top masks the bank's request in it.

- Masked cycle: in the cycle after its grant the held candidate is the
  granted tag, and the mask keeps it from being granted twice. The bank sees
  *take* in the same cycle, so the hold ends at G+1 and the next candidate
  is offered from G+1, after the mask has dropped. A bank that keeps
  candidates is therefore granted at most in every second cycle, as in
  release 1.0. The bank now shows the tag being retired at every relaxed
  grant, where release 1.0 showed it only when it was the bank's one
  candidate, and the mask covers both cases.
- A retire of the held tag in the cycle of a hold: *take* ends the hold,
  and the pick starts at the pointer, above the retired tag. The pick can
  only come back to the retired tag when it is the bank's one candidate; it
  is then not offered, and ``relaxed_valid`` is low for that cycle.
- A retire of another tag of the bank (a strict head) does not end the
  hold.
- Full output queue: no grant is made, the candidate stays held, and it is
  offered again in the next cycle that allows a grant.
- Another requester wins the round robin: the candidate stays held.

12.3 Wait Bound
---------------

A relaxed line is *ready* from the edge at which its written flag is set.
Its wait is counted in retire grants, from that edge to its own grant.

- The pointer moves only at a pick, to the tag above the pick, and a picked
  tag is held until it is granted. While the line is ready, every pick lies
  at or before it in the order of the pointer, so the pointer moves towards
  the line and passes each of the 255 other tags of the bank at most once
  before it reaches the line; a tag that it has passed is not offered again
  before the line. The line thus waits behind at most 255 grants of its
  bank's other relaxed lines, the one held at the ready edge among them.
- The retire grant is one round robin over NUM_DOMAINS + 4 requesters,
  the domain ready flags and the four banks' candidates. Its pointer moves
  past each winner, no requester is stopped alone except a bank in the
  masked cycle after its own grant, a full output queue stops every grant
  alike, and a held candidate requests in every cycle but the masked one.
  Each other requester is therefore granted at most once before the bank's
  next grant, so an offer of the bank is granted within NUM_DOMAINS + 3
  grants of other requesters.
- Each of the at most 255 offers ahead of the line and the line's own offer
  therefore take at most NUM_DOMAINS + 4 grants, so a ready relaxed line
  waits behind at most 256 x (NUM_DOMAINS + 4) - 1 grants in all. With the
  16 domains that the block is built with, that is **5,119 grants**.

The bench cannot see grants or the ready edge, only the host port, where
lines leave in the order of their grants. For each relaxed line it counts
the lines of its bank's other relaxed tags that the host port delivers after
the handshake of the line's last beat and before the line, so each counted
line is one grant of the bank's other relaxed lines. Those lines are,
besides the at most 255 granted after the ready edge:

- lines whose last beat came no later than the line's: at most one for each
  of the 255 other tags, since a tag is reissued only after its line is
  delivered;
- lines whose last beat came later but that were written before the line:
  at most 7 once the line's slot is complete, since the bank's write arbiter
  is a round robin over its 8 slots.

The bench therefore holds every relaxed line, in every run, to a wait of
**at most 517** (255 + 255 + 7), and prints the longest wait of the run as
``FIGURE relaxed_wait_grants``. This is the number that the bench checks.

The count rests on two assumptions that the host port cannot show. A line
whose completion waits at its link for a slot credit or for the crossbar,
or whose write waits out retire reads of its bank, is not ready yet, and
lines of the bank that complete and are granted meanwhile add to the third
term without a bound of their own. A completion that arrives before its
tag is issued again and is taken as the new request's line (*Timpanogos-ROB
Interface Specification*, section 10.1) gives its tag a second line in the
second term. A run that breaks either assumption can exceed 517 on a
correct design, so a failure of the check is read against both before it
is taken as a fault of the picker.

12.4 Checks of the Change
-------------------------

- The retire pipeline model of *Timpanogos-ROB Ordering Models* takes the
  held candidate, the pointer and the round robin of the retire grant, with
  both bounds from the ready edge, at the model's size, as invariants.
- The retire model also holds a held candidate to a written, relaxed,
  allocated tag that is not granted yet. An RTL assertion of the same rule
  was tried and left out, because it fires before the first reset when the
  top's gate simulation starts the banks' RTL from random values.
- Sign-off's equivalence checks prove the bank's netlist after the ECO
  against the synthesized RTL of release 1.1 and against that RTL, register
  by register, so the hold is seen to yield to reset in the netlist too.
- The bench checks the bound of section 12.3 on every relaxed line of every
  run, and a directed run keeps one relaxed line back with a grant pattern
  under which release 1.0 loses its offer in every pass. That run fails on
  the RTL of release 1.0 and passes on that of release 1.1.
- Coverage and the mutant bars are met by the bench alone on the RTL of
  release 1.1.

12.5 ECO
--------

The RTL change is the hold of section 12.1 in ``rob_bank_tags``: the 17
registers of the candidate (``relaxed_valid``, ``relaxed_tag``, pointer)
take a new next-state term, and no other register changes. The bank's ECO
stage starts from the final database of release 1.0 as the flow rebuilds
it. It adds the comparator and the hold select as new cells in free sites
beside those registers. The hold is qualified with the complement of the
partition reset, taken from the reset tree, because the registers' reset is
part of their release 1.0 input and a select behind it would keep a held
candidate through reset. The compare takes ``retire_valid`` and
``retire_tag`` after their input buffers, so the retire paths to the SRAM
address keep their structure and gain only a load, and the stage reports
the retire paths to the candidate registers. The stage moves and removes
no cell of release 1.0 other
than the fill where the new cells go, leaves the clock tree as it is,
reroutes only the nets whose pins changed, and writes fill, views and GDS
again. The four bank instances share that layout. The top keeps its
netlist and layout of release 1.0 and is signed off again on the new
bank's views, netlist and GDS.

13 Release 2.0
==============

Release 2.0 is a new netlist and layout of both levels with the function of
release 1.1, the same outline, grid, bumps, clock, limits and port budgets,
and new scan ports. The held candidate of section 12.1 is part of
``rob_bank_tags``, and the patches and ECO stage of section 12.5 are gone
from the sources. Release 1.1's one scan chain of 33,943 flops needs 339 us
a load at 100 MHz and cannot feed a tester or a compressor, and without
spare cells every later fix needs new base layers. Release 2.0 splits the
chain into 16 balanced chains and places spare cell groups at both levels.

13.1 Scan Ports
---------------

The scan ports of both levels are listed below. ``scan_en`` and
``test_mode`` keep the meaning of section 6.1.

==============  ======  =========  ===============================================
Port            Level   Direction  Use
==============  ======  =========  ===============================================
scan_in[3:0]    bank    input      chain inputs, one per bank chain
scan_out[3:0]   bank    output     chain outputs, each driven by a scan flop
scan_in[15:0]   top     input      chain k enters bank k/4 at its scan_in[k mod 4]
scan_out[15:0]  top     output     chain k leaves its top segment, from a scan flop
==============  ======  =========  ===============================================

The RTL declares the ports. The bank ties ``scan_out`` low and the top
passes the bank outputs to its own, so that the partition's abstract and the
RTL agree. The flow inserts the chains and the lockup latches.

The bank's eight scan pins stand at the right end of its top edge, on M5,
beyond the line pins. The top and left edges are the only ones that face
the top's rows at all four instances, since the cluster of partitions is
flush with the bottom and right die edges. The top's 34 test pins stay on
its right edge, on M4: the pins of chains 0 to 7 in the host strip, and
those of chains 8 to 15 with ``scan_en`` and ``test_mode`` in the row
channel.

13.2 Chains
-----------

Every scan flop of the bank is on one of its four chains. The bank's 6,106
flops are split by placement into four clusters of equal count, first into a
left and a right half by x and then each half into an upper and a lower part
by y. Each cluster is stitched by location, in bands of 5.4 um in alternate
directions, so its chain has 1,526 or 1,527 flops. The line slots put most
flops near the left edge, so the clusters differ in area but not in count.

Chain k of the top enters at ``scan_in[k]``, which is wired straight to
``scan_in[k mod 4]`` of bank k/4, runs through that bank chain, and continues
from the bank's ``scan_out[k mod 4]`` through one lockup latch and a top
segment to ``scan_out[k]``. The top's 9,519 scan flops are split by placement
into 16 segments of 594 or 595 flops, by four levels of halving along the
longer side of each part, and each segment is stitched by location. The
segments are given to the bank chains so that the wires from the bank pins
to the segments and from the segments to the top's pins stay short. The
chains are listed below.

======  ==========  ===========  =============  =============  ==============
Level   Chains      Bank flops   Top flops      Longest chain  Shift a load
======  ==========  ===========  =============  =============  ==============
bank    4           1,526-1,527  none           1,527          15.3 us
top     16          1,526-1,527  594-595        2,122          21.2 us
======  ==========  ===========  =============  =============  ==============

The top chains differ by at most 2 flops (0.1%), within the 1% that a tester
load allows, and the longest is below 2,150 flops. The two flops of the
reset synchronizer, the reset distribution flops (one at the top for the
top's units, one for each bank at the top, and one in each bank) and the
spare flops of section 13.4 are on no chain, so that shifting never resets
the logic. SDFH flops have only an inverted output, so each chain inverts at
every flop, and a chain's polarity follows from its length.

13.3 Shift Timing across the Level Boundary
-------------------------------------------

The bank chain and the top segment of a chain are clocked by two trees, the
bank's inside the partition and the top's, which meet only at the bank's
clock pin. The skew between the last bank flop and the first top flop is
not bounded by either tree alone. The lockup latch at the head of each top
segment is clocked by the top's tree and is open while ``clk`` is high. A
bit that the bank launches at its edge is passed by the latch only after
the top's edge of the same cycle and is held from the top's falling edge to
the next rising edge, so the first top flop captures it one cycle later, for
any skew below half the shift period (5 ns). The latch is a level-sensitive
cell (``DHLx1``), placed beside the bank's scan output pin. The four latches
of a partition share a clock buffer beside them, fed from the tree one level
above the nearest leaf that no clock gate stops, so that they open in
capture too, and through repeaters at most 70 um apart where that feed is
longer, so that their clock pins keep the slew limit.

No lockup latch drives a port, at either level. The bank's scan outputs are
driven by its last chain flops, within the 300 ps that the partition's
output budget leaves inside (section 6.2), and its scan inputs are read by
the first flop of each chain, within the 400 ps left inside. The partition
budgets are absolute times, so they hold in both modes. The top's
``scan_out`` pins are driven by the last flop of each segment, within half
the shift period.

In function mode the path from the bank's last chain flop to its lockup
latch is timed too, since it passes no scan multiplexer. A latch that is
open while ``clk`` is high takes data launched at one rising edge from the
next rising edge on, so that path has the whole period and the latch's
open phase, and the path from the latch to the first top flop is timed
from the latch's opening edge. Neither path carries function data, and both
are signed off with the rest.

In shift mode ``scan_en`` and ``test_mode`` are held at 1 by case analysis,
the clock gates are open, and every chain link (scan flop output, through
buffers, to the next scan input) is timed for setup at 10 ns and for hold
at the fast corner. The hold of a chain link does not depend on the period,
so it is repaired in the same way as function-mode hold. The capture cycle
after ``scan_en`` falls is the function mode's cycle at a tenth of its
speed.

Neither mode times ``scan_en`` itself, which is held in both. Its tree
reaches 33,943 SE pins and the test enables of the clock gates, and a late
edge at a clock gate would stop a shift edge for part of a chain. The flat
timing check of the project therefore has a third mode, ``scan_enable``:
the shift constraints with ``scan_en`` free and its port budget of half the
period, so that every path from ``scan_en`` to an SE pin or a clock gate is
timed for setup at 10 ns and for hold, at each level and flat, with the
margins of the release. A tester may switch ``scan_en`` only at the budget
that this mode assumes.

13.4 Spare Cells
----------------

Both levels hold groups of spare cells for metal-only ECOs. Each group holds
the cells listed below, all in LVT. Every input of a group is tied to the
group's TIELO cell, the flop's clock among them, and every output is open.
Spare cells are named ``spare_*``.

==============  =====  ================================
Cell            Count  Use
==============  =====  ================================
NAND2x1         2      logic
NOR2x1          2      logic
INVx2           2      inversion, small buffering
AOI22x1         1      logic, muxing
OAI22x1         1      logic, muxing
BUFx4           1      buffering a long wire
DFFHQNx1        1      a register, off the scan chains
TIELOx1         1      ties the group's inputs low
==============  =====  ================================

The groups stand on a regular grid and are placed and fixed before the
design's cells. In the bank the pitch is 25 um, and a grid point over an
SRAM or its halo moves to the nearest logic channel at the same height. At
the top the pitch is 30 um over the top's own rows (the host strip, the
region above the notch, the column and the channels between partitions),
and the 12 um channels get a point every 30 um along their centre line.
A row site of the top that lies more than 21.5 um from every group's
centre then gets a group of its own at the nearest place where one fits,
which adds a line of groups along the right edge of the column, whose
grid groups stand in its left third. Every cell of the design then has a
group within about 20 um. The bank holds 25 groups (275 cells, 1.0% of its
placed cells) and the top 72 groups (792 cells, 1.3%). The groups' tie nets and cells are under dont_touch, so
that repair neither gives each input a tie cell of its own nor removes a
cell whose output is open.

13.5 Checks of the Change
-------------------------

- The scan shift simulation of section 9.1 shifts a random pattern through
  every chain of each level at once on the final netlists (4 chains in the
  bank, 16 at the top through the bank netlist) and holds the chain count,
  the length of each chain and their spread. It fails on a broken chain, on
  two chains swapped and on a chain of the wrong length.
- The floorplan and scan check of the placed bank holds the number of
  chains, their balance within one flop, the longest chain and the edge of
  the scan pins.
- Sign-off's equivalence and RTL checks compare each level with
  ``scan_en`` held at 0, and its list of inserted ports names the scan
  ports. The lockup latches and the spare cells are listed where sign-off's
  structure checks name them.
- Setup and hold in shift mode are signed off at both levels and in flat
  timing, with the margins of the release (10 ps of setup at SS and 5 ps of
  hold at FF).
- Flat timing counts the port budgets from the register nearest the mean
  clock arrival of the top's own registers, as sign-off does at the top,
  where a partition is a macro and no sink of the tree, and as the hand-off
  constraints do. With the banks' registers in the mean, the reference
  moved 29.6 ps earlier at SS and 15.6 ps at FF in run R23, and the paths
  from ``ahb_hwdata`` into the register port read 0.2 ps of hold at SS and
  2.7 ps at FF, against 29.8 and 18.4 ps at the top. Those paths meet the
  top's setup by 12.6 ps, so no hold pad fits both references (trial
  rounds on run R23's layout, in the run record *R23 to R25 Release 2.0*,
  section 1).
- The held candidate rule of section 12.1 and the line merge rule of
  section 4 are RTL assertions, enabled after the first reset, so that a
  gate or RTL simulation from random register values does not fire them
  before it. Each is seen to fail on a patched copy of the RTL in
  ``make check-cases``.
- The retire model of *Timpanogos-ROB Ordering Models*, section 3, is cut
  down to the candidate picker and the retire grant, and decides in under a
  second. Release 1.0's picker breaks the bank bound there
  (``make model-release-1.0``), and the held picker meets it. The previous
  model of the whole retire pipeline stays as the pipeline model.

14 Release 2.1
==============

Release 2.1 adds one register field, ORDER_CTRL.FORCE_STRICT, which turns
relaxed ordering off in the field, should a host's software turn out to
depend on issue order for relaxed requests. It is a metal-only ECO of
``rob_top`` on release 2.0's routed database, built from the spare cells of
section 13.4: the same cells in the same places, fill included, with only
wires and vias changed. ``rob_bank`` keeps release 2.0's layout, views and
sign-off. ``rtl/`` and ``tb/`` stay those of release 2.0, so that ``make``
still rebuilds release 2.0's databases, and the change stands beside them as
patches in ``eco/`` and as a scripted stage (section 14.4).

14.1 Field
----------

ORDER_CTRL is a read-write register at byte offset 0x38 of the register
port (*Timpanogos-ROB Interface Specification*, sections 7.2 and 7.3). Its
one field, FORCE_STRICT, is bit 24, with reset value 0, and every other bit
reads 0. Bit 24 reads 0 at every other offset, so the new read term joins no
existing read bit's AND-OR tree; those bits (0 to 23 and 31) carry the
register port's tightest paths. ``ahb_hwdata[24]`` feeds nothing in release
2.0 and has no port buffer; a spare buffer becomes its port buffer, and the
pin leaves the list of unread inputs.

While FORCE_STRICT is 1, every request that the issue port accepts is strict
whatever ``host_issue_relaxed`` says: it joins its domain's issue order, and
its bank, the tag context and the ordering control all hold it as strict.
The class of a tag is fixed at issue, so tags already issued keep theirs.
A request accepted at the edge at which the write completes sees the old
value, and every later one the new value.

The register keeps every rule of the register port: wait states, a read
after a write to the same register returning the written value, reset, and
a transfer held while the register logic is in reset.

FORCE_STRICT is cleared by the register reset and also while ``test_mode``
is high. ``test_mode`` holds the internal reset released, so without the
second term the field would load from scan flops at every shift edge and
set the five scan flops that hold the class from an uncontrolled value in
test. Every reset clears the field, and the issue port can accept its first
request at edge 8 of the release. A master reset with the block can complete
its first write at edge 4 at the earliest, but nothing orders that write
against the host's first request, and a master that starts later, or
writes other registers first, completes it after edge 8. A host that relies
on the field therefore issues nothing after a reset until it has written
ORDER_CTRL; the interface specification states this rule.

14.2 Logic
----------

The change is written in ``eco/rtl.patch``:

- ``rob_regs`` holds ``force_strict``, written at offset 0x38 from
  ``ahb_hwdata[24]``, cleared by ``reset`` and ``test_mode``, and read at
  bit 24 of offset 0x38 from its next value, for the bus address and for
  the held address as the other read bits are.
- ``rob_alloc`` takes ``force_strict`` and forms
  ``host_issue_relaxed && !force_strict`` once. That one term feeds both
  ``issue_relaxed``, which the ordering control and the tag context take,
  and the four ``alloc_relaxed_q``, which the banks take, so the banks and
  the ordering control never disagree on a tag's class.

The ordering protocol is unchanged: a tag's class is fixed at issue, as it
always was, and only the source of the class bit changes
(*Timpanogos-ROB Ordering Models*, section 9).

14.3 Implementation on Spare Cells
----------------------------------

The field is a spare flop (DFFHQNx1, no reset pin), cleared synchronously
through its next-state logic, with its clock pin on an ungated leaf net of
the top's clock tree near it. It is not a scan flop, so the 16 chains keep
their lengths, and the integration notes name it as the one functional
register off the chains. The next-state and read logic are spare NAND2,
NOR2, inverter and AOI22 cells; a spare buffer is the port buffer of
``ahb_hwdata[24]``. The gate on the relaxed flag takes the output net of
the port buffer of ``host_issue_relaxed``, and each of that net's two
branches (the padded one to ``issue_relaxed`` and the one to the four
``alloc_relaxed_q``) gets a NAND2 and inverter of its own, placed towards
it, so that one inverter does not drive both 30 um apart. Both compute the
one term of the RTL. Four spare buffers pad hold, two after the port
buffer of ``ahb_hwdata[24]`` and two on the branch of ``ahb_hready`` into
the read term, and the first stage of the bus address decode takes the
spares beside the address port buffers. The choices and their timing are
in the run record *R26 and R27 Release 2.1*.

Setup and hold are closed only by the choice of spares and by routing,
with spare buffers as the only hold pads. No cell is added, removed, moved
or resized, and tie cells that lose their loads stay in place, so the read
data flop of bit 24, whose input was tied low in release 2.0, keeps its tie
cell beside it.

14.4 ECO Stage
--------------

The ECO stage of ``make signoff`` runs on release 2.0's final top database,
as make rebuilds it, and writes a database of its own:

1. It compares the placed cells and fill of both levels (name, master,
   place, orientation) with the committed digest of run R25's layouts, and
   stops on any difference, since the base masks of release 2.0 are made
   from run R25's layouts.
2. It finds every net that the change joins by query from names of ports
   and registers and from the buffer trees behind them, and every spare by
   the nearest free group that holds the needed cell, and stops when one is
   not found.
3. It rewires the netlist, destroys the wires of the changed nets only, and
   routes them in the router's ECO mode, with M8 and M9, which carry only
   the power grid, not touched.
4. The spare map of the ECO database, one of the own checks that follow in
   ``make signoff``, lists the spares used (cell, group, net) and those
   left, by group.

14.5 Sign-off
-------------

``signoff/rob_top-eco2.toml`` includes the locked limits of ``rob_top``,
and its ``[frozen]`` table keeps ``base_layers``, ``pins`` and ``outline``
of release 2.0's final top database and lists M8 and M9 under ``layers``.
Its targets are the frozen figures: no cell added, removed, moved or
resized. Equivalence is proved against the patched RTL. The margins of
release 2.0 hold: 10 ps of setup at SS and 5 ps of hold at FF, at the top and
in flat timing, in the func, shift and scan_enable modes, on the ECO
database with the bank of release 2.0, and the static drop at every
instance stays within its limit. The project's own checks run on the ECO
database: scan shift (16 chains, unchanged lengths), the four-state reset
check, which also reads ORDER_CTRL after the minimum reset and fails on an
unknown or a 1, clock slew, SLVT share, utilization, the spare map and
MBIST on the final netlist.
