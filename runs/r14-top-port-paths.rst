==================================================
R14 Top port paths fixed at their cause
==================================================

1. Run
======

The top was rebuilt on this machine from the sources of R13 (commit
``e841ec1``), then from each change below, at eight threads, through GDS
and sign-off's ``slack`` and ``electrical`` checks. Setup by path class is
the layout tool's own timing at SS, reported by every stage
(``report_path_classes``). The last layout, at commit ``ec830ad``, took one
ECO round. The figures of the whole release run are in the record that
follows this one.

2. Cause and fix
================

Before its ECO rounds the routed top of R13 missed setup on paths from the
input ports, in three classes. Each had a cause in the RTL.

- ``host_line_ready`` reached the enables of the output queue's five clock
  gates. Each gate drove a 553-bit line and was clocked about 260 ps ahead
  of the mean arrival, so the enable had the cycle less that time. The entry
  gates now take ``return_valid`` and the write pointer only, and the host
  line register has eight gates of about 70 flops, placed with them.
- The issue handshake cleared the offered tag in the 1,024-flop free vector
  in the same cycle. The tag now leaves one edge later, from the offer
  register, and the search masks it for that cycle.
- The register port formed its read data from the registers' next values,
  with the address and write data at the head of a 13-level mux. The word is
  now an AND-OR of one-hot address terms, formed for the bus and the held
  address and for write data of all zeros and all ones, so ``ahb_hready``
  and the write data meet only the last two multiplexers. A proof with
  yosys (``equiv_induct``) found the new port equal to the old one
  (253 cells) and failed on a copy with one select changed.

The merge of the banks' lines now selects by the returning tag's bank, a top
register, instead of ``line_valid``. An RTL assertion holds that the line is
valid then, and fired in three bench runs when ``return_bank`` was inverted
on a copy. The new merge came out of synthesis as AO32 into AO331, so the
placement stage's rewire by column found no pair and global route overflowed
on 12,564 gcell edges; the rewire now takes that form too (522 pairs, 31
edges over).

The flow lost its work-arounds: the delay buffers ahead of the queue gates,
the ECO's clock delay on the read data flops and its moves of enable gates.
The ECO round swaps RVT capture flops under the setup margin to the SLVT
cell of the same layout, and repairs hold only where sign-off reads it under
the margin.

3. Results
==========

Setup by class at each stage, as WNS in ps with failing endpoints, is
listed below. The R13 rows are its databases timed again with the present
classes; its global-route row uses placement estimates, since the guides
are not kept.

==============  ======  ============  ============  ============  ============  ========  ========
Stage           Run     Host ready    Register      Issue port    Allocator     Tag ctx   Lines
==============  ======  ============  ============  ============  ============  ========  ========
placement       R13     +37.9         +11.0         +20.0         +19.6         +25.0     >+100
placement       R14     +87.2         +35.1         +65.2         +39.9         +76.4     >+100
clock tree      R13     -44.9 (9)     -50.3 (33)    -6.1 (1)      -53.1 (2)     -13.7     >+100
clock tree      R14     +16.3         +0.6          +7.0          +33.1         +44.4     +23.8
global route    R13     -44.9 (9)     -75.8 (105)   -2.6 (5)      -53.1 (2)     -13.7     +74.1
global route    R14     +33.4         +0.1          +14.4         +41.0         +37.7     +64.9
routing         R13     -14.2 (5)     -21.1 (91)    -16.7 (84)    -9.0 (1)      +8.3      +23.9
routing         R14     +11.7         +5.2          +15.1         +56.2         +57.0     +52.0
ECO round 1     R14     +12.6         +11.3         +16.1         +70.7         +66.5     +63.6
==============  ======  ============  ============  ============  ============  ========  ========

Sign-off's timing of the same layouts is listed below.

=============================  ==========================  ==============================
Figure                         R13                         R14
=============================  ==========================  ==============================
Setup at SS before the rounds  -25.5 ps, 114 endpoints     +6.6 ps
Hold at FF before the rounds   not recorded                +10.5 ps
ECO rounds                     3                           1
Cells the rounds changed       gates moved, pads removed   20 flops to SLVT, 9 resized
Setup at SS, final             +0.17 ps                    +12.0 ps
Hold at FF, final              +2.3 ps                     +8.4 ps
=============================  ==========================  ==============================

The bench passed all 15 runs on the new RTL, with coverage by the bench
alone of 99.8% of lines and 99.4% of branches and the mutant bars met
(93.3% of all, 90% of control, bench alone).

4. Open points
==============

The register port stays the worst class. Its input budget of 550 ps and the
5% derates on about 580 ps of clock insertion leave about 330 ps inside, and
the read data flops need the SLVT cell to keep 10 ps. The allocator's
lowest-free-tag search was not changed, since it kept over 30 ps at every
stage.
