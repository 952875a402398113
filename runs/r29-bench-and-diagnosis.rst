=====================================================================
R28 and R29 Bench Against Further Mutant Draws, Diagnosis of the Top
=====================================================================

1. Purpose
==========

Release 3.0 will be a new layout of ``rob_top`` with release 2.1 folded into
the RTL, and its bench will be held fixed for that job. This record covers
the two pieces of work that come first: a bench that catches what further
mutant draws showed it missed, and a diagnosis of release 2.0's top that
says where its hold pads, clock insertion and power come from. No RTL,
constraint, flow script or layout changed. Releases 2.0 and 2.1 stay as
they are, and ``make signoff`` still builds and signs off both.

Run R28 is ``make signoff`` on a clean clone of commit ``13fa543`` (the
diagnosis scripts) with an empty HOME at six threads, followed by ``make
diagnosis`` on its build. Run R29 is ``make signoff`` on a clean clone of
commit ``4f774d1`` (the new bench) with an empty HOME at eight threads,
followed on the same build by the release runs of ``rob_bank`` and
``rob_top-eco2`` with their own output folders; ``make mutant-draws`` ran
at the same commit in the working tree. Later commits change only the
records and the README.

2. Mutant Draws
===============

2.1 Draws Before and After
--------------------------

A release counts the mutants that the bench's own twelve runs catch, and
cannot take ``--only``. ``make mutant-draws`` therefore copies each
configuration without its extra runs (``scripts/bench_alone_config.py``,
which reads the copy back and compares it table by table) and runs
sign-off's mutant check with ``--seed 2`` and ``--seed 3``, each draw in a
folder of its own. The same copy without a seed drew exactly the survivors
of run R27's release run (15 and 107), so it reproduces the release count.
The table gives every draw, all mutants and control logic, against the bars
of 26 of 30 (85%) and 14 of 20.

==============  =======  =======================  =======================
Level           Draw     Before (commit e816d0c)  After (commit 4f774d1)
==============  =======  =======================  =======================
rob_bank        seed 2   23/30, 16/20 (fail)      27/30, 18/20
rob_bank        seed 3   27/30, 19/20             30/30, 19/20
rob_bank        default  27/30, 17/20 (R25)       29/30, 19/20
rob_top-eco2    seed 2   24/30, 16/20 (fail)      28/30, 19/20
rob_top-eco2    seed 3   23/30, 14/20 (fail)      26/30, 18/20
rob_top-eco2    default  29/30, 19/20 (R27)       29/30, 20/20
==============  =======  =======================  =======================

"Before" of the seeded draws and of the default draw of ``rob_top-eco2``
comes from draws at commit ``e816d0c``
(``runs/r29/mutants/before.txt``), the default draw of ``rob_bank`` from
run R25's release run. "After" is ``make mutant-draws`` at commit
``4f774d1`` for the seeded draws, R29's release run for sign-off's own draw
of ``rob_bank``, and for that of ``rob_top-eco2`` the same draw on the
configuration copy without a seed (section 4).

2.2 Tests Added
---------------

Every new test sits in one of the twelve runs of release 2.0's bench
(``tb/rob_tb.sv``), since the runs are listed in the design files that
synthesis reads and the layouts must not be rebuilt. Release 2.1's patch
(``eco/tb.patch``) was regenerated on the new bench and gained one call.
Each test comes from the *Timpanogos-ROB Interface Specification*:

=============  =============================================================  ===========  ==========================
Run            Test                                                           Section      Mutants it catches
=============  =============================================================  ===========  ==========================
ecc            the first group into every slot after power-on is malformed    9.1, 4.2     bank s2:91, s3:32
               (all beats one index) and reads back without an ECC event
ecc            a single flip at every codeword index of every beat of every   7.4, 7.6,    bank s2:6, s2:16, s3:30;
               bank, one past each codeword, and every data and flag bit      9.2          top s2:1, s2:13
               flipped with one check bit; counters and ERR_LOG after each
errors,slots   a spurious completion for each of the 1,024 tags before any    9.1, 11.2    bank s2:100, s3:3;
               issue; every tag once the only relaxed line of its bank, its                top s2:9, s2:106, s3:21,
               second completion counted spurious; early beats in a link's                 s3:22, s3:107
               second slot                                                    10.1 (22)
relaxed_bank   all 1,024 tags written relaxed behind a held host port, each   11.2         bank s2:18; top s2:0,
               bank delivering them in round-robin tag order                               s3:23
domains        the tag context write buffer filled to its depth               6.1          bank s2:27; top s3:109,
                                                                                           default 107
inorder        slot credits under first beats with gaps of 0 to 5 cycles,     6.2, 4.3     top s2:98, s2:109, s3:92
               then the in-order window held to 64 GB/s
regs (2.1)     test_mode clears and holds FORCE_STRICT                        7.3          top s3:110
=============  =============================================================  ===========  ==========================

Each mutant's failing run and line are in ``runs/r29/mutants/caught.txt``,
with the command of its ``.log.cmd``, from the draws of ``make mutant-draws``
(``scripts/mutant_caught.py``).
The twelve runs took 7.6 s before and 17.9 s after on this machine under
load, against sign-off's 40 s; the ecc run is most of the growth (57,933
cycles). Coverage by the bench alone is 99.8% of lines and 99.4% of
branches at the top and 99.2% and 99.2% at the partition, as before. Every
run passes on the synthesized and final netlists from every start in
sign-off's gate runs of R29.

2.3 Survivors Left
------------------

The survivors after the new tests are listed below with the reason each is
kept. The first group changes no port in any cycle under any input, as far
as the reasoning and the runs below reach; none of them was proved by a
tool.

=================  ===============================================  ====================================================
Mutant             Change                                           Reason
=================  ===============================================  ====================================================
bank s2:8,         a slot clock gate's clock inverted               The slot flop takes the same beat half a cycle
top s3:10                                                           early. A slot is read only for the write of a
                                                                    complete slot, and a beat enters it only after its
                                                                    credit returns, so the shift reaches no port.
bank s2:22         ``slot_late`` set on reset or release            It is read only for a complete slot, whose first
                                                                    beat reloads it, and a release and a first beat
                                                                    never meet in one slot in one cycle.
bank s2:99         ``line_link`` loaded every cycle                 The top samples it only with ``line_valid``, and
                                                                    between reads the SRAM output holds its last word.
bank s3:97,        a read ignores MBIST                             As ``rob_bank:99`` in ``signoff/pending``: no retire
bank default 99                                                     during a memory test.
top s2:14          tag context SRAM 1 enabled through MBIST         One extra read in the drain cycle, after the last
                                                                    compare; its data is never used.
top s2:18          ``order_idle`` left out of STATUS.idle           Idle already needs every tag free, and every line
                                                                    that ordering holds is a tag not yet free.
top s3:7           the held-address ERR_LOG select inverted         That select drives read data only in the register
                                                                    port's wait state during its own reset, when every
                                                                    view it chooses between is equal.
top s3:108         ``grant_advance_q`` reset to 1                   One advance after reset loads the head of an empty
                                                                    domain, which the first strict issue overwrites.
top default 15     an inverted BIST address bit of a check SRAM     As ``rob_top:15`` in ``signoff/pending``.
=================  ===============================================  ====================================================

The second group changes ports but is not caught by the bench's own runs:

- MBIST mutants bank s2:5 and s2:90, bank default 27, top s2:108, s3:0 and
  s3:26 weaken the memory test's fault detection, or end it a cycle
  early, which no document times. With fault-free SRAMs nothing else
  changes at the ports. A test that forced stuck cells into the SRAM
  models from the bench caught the five of them it was tried on, but
  sign-off's design check refuses a bench that reaches inside the design,
  and a faulty cell is otherwise made only by the ``+sram_fault`` argument
  of the extra runs, which catch top s3:26 and miss top s3:0 (bit 57 of
  bank 3's check SRAM has no fault in any extra run). They stay open.
- Top s3:97 offers the first tag after reset from bank 2 instead of bank 1.
  That shows at ``host_issue_tag``, but section 3 of the interface
  specification fixes only the rotation (0, 1, 2, 3, 0), not the bank it
  starts from, so a test would hold unspecified behaviour. It stays open as
  a gap of the specification.

The reasons of the first group rest on the runs named in section 2.2, which
exercise the logic without catching these mutants, and on reading the RTL;
no separate test was written for each, and three distinct tests were not
tried for each of them.

3. Diagnosis of the Top
=======================

``make diagnosis`` (``scripts/diagnosis.mk``) measured release 2.0's top
database and its sign-off runs in run R28's build, whose layouts equal run
R25's digest (``PASS layout_digest ... rob_top 175144, rob_bank 73905``),
with R28's make output as the record of every timing round. The reports
and pictures that it wrote are kept in ``runs/r28/diagnosis/``. The same
scripts on run R27's build (commit ``62eb9b9``, eight threads) gave the
same figures and pictures, but for two medians of the link pin table that
moved by up to 0.5 um. Each session was first held to sign-off's own
figures on the same DEF, SPEF and libraries:

=====================================  ==============================  ===========================
Session                                Held to                         Largest difference
=====================================  ==============================  ===========================
hold pads (open timer, FF and SS)      every endpoint's slack, func    0.001 ps at 20,664 ends
                                       and shift
clock tree (layout tool, SS and FF)    every register's clock arrival  0.18 ps
repair cells (layout tool, SS)         worst setup, flops and ports    0.17 ps
power (open timer, TT)                 every instance's power          0 W at 175,144 instances
=====================================  ==============================  ===========================

The layout tool's own timer, which placed the pads, reads 4,629 of the
20,664 hold endpoints more than 1 ps away from sign-off at FF, the output
ports by 36 ps and the partition outputs by 6.3 ps (medians), so the hold
sessions run in the open timer. ``tools/README.rst`` gives the causes.

3.1 Hold Pads
-------------

The final top holds 17,056 hold pads (1,362 um2, 3.81 mW at TT): the
15,255 of the layout stages, which the cell count of run R25 reported, and
1,801 that the first timing round added, which that count listed as ECO
cells. Each pad was assigned to the endpoints in its fan-out up to the
first register, latch, port or partition pin; every pad reaches at least
one timed endpoint, 5,826 serve several (up to 36), and a pad is counted
once, at its most critical endpoint. The slack without pads was measured by
cutting every pad out of the netlist in the session and timing again (the
error, the moved pins' missing wire, is 0.17 ps at the median and 5.4 ps at
most, and it makes the figure low). The table gives each class.

==================  =========  ======  ========  ==============  ===============  ==============
Class               Endpoints  Pads    um2       Slack with      Slack without    Pads on ends
                                                 pads (median)   pads (median)    met without
==================  =========  ======  ========  ==============  ===============  ==============
link inputs             2,028   2,400     200.0  39.4 ps         -43.4 ps                  118
host issue inputs          73     210      17.3  47.0 ps         2.7 ps                     18
other host inputs          12      30       2.5  43.3 ps         4.6 ps                      9
AHB inputs                190     670      54.5  33.0 ps         -9.6 ps                    15
partition to top        2,502   4,754     365.6  80.5 ps         9.4 ps                  1,937
top to top                233     168      12.8  40.7 ps         26.7 ps                   167
output ports              486   2,049     164.2  95.1 ps         41.0 ps                 2,049
scan shift              3,853   6,775     545.4  29.0 ps         6.1 ps                  2,419
all                     9,378  17,056   1,362.3                                          6,732
==================  =========  ======  ========  ==============  ===============  ==============

No pad serves a scan or test input or a path from a top register into a
partition. FF binds hold at every padded endpoint. The slack without pads splits
into its terms within 0.01 ps at every endpoint; the medians of the two
largest classes are:

==================  =========  ========  ===========  ====  ======  =========  =========
Class               Skew       OCV       Uncertainty  Hold  Margin  Data path  Without
==================  =========  ========  ===========  ====  ======  =========  =========
link inputs         10.9 ps    43.5 ps   8 ps         0.9   5 ps    20.0 ps    -43.4 ps
partition to top    200.8 ps   17.9 ps   8 ps         3.4   5 ps    237.1 ps   9.4 ps
scan shift          10.1 ps    8.2 ps    8 ps         7.4   5 ps    37.2 ps    6.1 ps
==================  =========  ========  ===========  ====  ======  =========  =========

Pads by the stage and pass that inserted them, all under the func
constraints at the fast corner: clock tree stage 5,628 (5,491 in its pass
with the scan enable held at 1), global route stage 9,353 (6,097 with the
scan enable at 1, 1,896 at 0, the rest from its two setup repairs), route
stage 274 and the first timing round 1,801. The global route and route
stages inserted 2,176 of them in calls that had reported no violation, and
the timing round 1,803 after finding 5 endpoints under its 7 ps margin.
The split within a stage is inferred from pad numbers against the log's
counts; in the global route stage it is uncertain by up to 604 pads.

Causes:

- 6,732 pads stand on endpoints that meet the 5 ps margin with every pad
  taken out, and 12,268 exceed what today's slacks ask for (counted in
  pads of each class's mean delay). Most were inserted by the clock tree
  and global route stages, whose estimated wires gave the clock tree about
  twice its extracted latency and so twice the derate's share; that this
  is the cause is inferred, since the stages' own timing was not rerun.
- Output ports: every one of the 2,049 pads is excess. Sign-off captures an
  output's hold at the reference pin's early arrival, while the layout
  tool took another reference pin's late arrival with common path credit,
  36 ps tighter.
- Input ports: a port's change counts from the reference pin's early
  arrival, 26.0 ps ahead of the mean arrival that the port budgets name,
  and the capture register takes its late arrival with no common path
  credit, so the derate falls on both whole trees (43.5 ps median OCV).
- Partition outputs: the partitions' clock pins are balanced against the
  insertion of their timing view, 195 ps (median) ahead of the capturing
  top registers, and the partition's insertion sits in its clock-to-output
  arc, which is derated as a cell.
- Scan shift: chain links between flops on different branches of the tree;
  the 483 links whose clocks part 12 or more cells up (entry and head
  registers of the output queue, behind separate clock gates) need 18.8 ps
  each at the median.

3.2 Repair Cells
----------------

The 6,321 timing repair cells are 5,460 rebuffers and 861 remapped gates,
and the 2,767 design repair cells are 1,469 slew buffers, 22 length
buffers, 670 input and 606 output port buffers (870 um2 together). 3,817 of
the rebuffers sit on paths with 150 ps or more of setup at sign-off, 1,833
of them from the placement stage (whose first setup repair starts a whole
period short at the output queue's bank multiplexers) and 1,935 from the
repair on global routes; no later stage takes them back. By group:

=====================================  =====  ====  ===========  ==============  =========
Group                                  Cells  um2   Worst setup  Worst >150 ps   Over lean
=====================================  =====  ====  ===========  ==============  =========
port buffers                           1,276  102   12.5 ps                 824          0
scan enable and test mode                448   49   (constant)                0          4
reset distribution                       199   23   121.6 ps                189          8
return tag to the output queue         1,708  172   40.6 ps               1,051        984
crossbar feeds of u_bank1, u_bank3     1,157  105   146.1 ps              1,154        771
crossbar feeds of u_bank0, u_bank2       196   16   325.8 ps                196        196
link inputs                              299   26   103.1 ps                295        141
link receive to crossbar                 550   48   59.1 ps                 427        289
register port                            847   86   12.5 ps                 205        223
partition outputs                        789   82   32.0 ps                 462        274
ordering, allocator, tag context         678   64   34.1 ps                 460        171
other                                    941   97   17.6 ps                 823        368
=====================================  =====  ====  ===========  ==============  =========

"Over lean" counts the cells beyond a repeater tree of one buffer for
every 8 loads and every 150 um of route, an estimate of what repair
settings alone could take back (3,429 cells). The notch's inside corner
stands at (123.714, 223.020) um. 301 repair cells drive a net whose own
route passes round it and 1,456 stand in a repeater tree that does; of
those, 624 are on the die-wide scan enable, test mode and reset trees and
832 on buses, chiefly link 0 data (289 cells) and link 1 data (188). The
pin registers of links 0 and 1 stand in the column, 165 and 91 um (median)
from their pins on the notch's top edge, every bit across the corner,
where the plan places link receive 0 and 1 above the notch and the
integration notes register each data port next to its pins.

3.3 Clock Tree
--------------

At SS the top's 9,526 registers take their clock 682.5 to 725.3 ps after
the clk port (mid of late and early, mean 710.7 ps, as the integration
notes' 710.6 ps; late 723.9 to 768.8 ps, early mean 666.7 ps), and at FF
434.4 ps (mean mid). The four partition
clock pins are reached at 396.5 to 419.1 ps late, and the partitions' own
registers 286.4 ps (mid) later, at 690.7 to 741.1 ps late. The tree has 624
cells (151 BUFx12, 202 BUFx8, 243 BUFx4, 28 clock gates), 14 to 17 cells
deep, with 23.8 mm of wire and only 21 buffers that are pure delay. Along
the path to a typical register, buffers before the clock gate take 490 ps,
wire 128 ps, the leaf buffer 45 ps, the gate's branch 38 ps, the root 33 ps
and the gate itself 12 ps (means over all registers); the trunk of four
cells from the port at (139, 0) um to (316, 225) um takes 232 ps.

The top's registers spread 42.8 ps (mid) at SS, over the flow's 40 ps
bound, and 75.9 ps with the partitions' registers, the top's sitting 38.7
ps later on average (FF: 34.2, 45.1 and 21.7 ps). The worst register clock
pin slew is 57.3 ps at SS. Among the tree's own pins the input of
``clkbuf_5_2__f_clk`` reads 84.1 ps in this session, over the 80 ps limit,
against 61.2 ps in sign-off's table and 79.5 ps in the project's clock
slew check; which figure is right was not found.

The insertion is set by balance: every top register is matched to the
partitions' registers, reached at the partitions' pins on their right
edges (u_bank1's 563 um from the port) plus the partition's own 286 ps.

3.4 Power
---------

Of sign-off's 201.46 mW at TT with the sustained workload, the four
partitions take 156.71 mW (77.8%, each its own run's 39.18 mW, of which the
SRAMs' Liberty power and configured figure are 32.8 mW), and the top's own
cells 44.76 mW. The top's share by group:

==============================  ======  ========  =====
Group                           Cells   mW        Share
==============================  ======  ========  =====
clock tree cells and gates         624     3.537   7.9%
register clock pins              9,604     6.480  14.5%
registers less clock pins        9,526     2.632   5.9%
logic from synthesis            25,041     2.757   6.2%
hold pads                       17,056     3.811   8.5%
timing repair                    6,321     4.688  10.5%
design repair                    2,767     3.515   7.9%
top SRAMs, Liberty                   4    11.327  25.3%
top SRAMs, configured figure         4     6.000  13.4%
other (scan, spares, round)        715     0.007   0.0%
==============================  ======  ========  =====

The clock network (tree, gates and register clock pins) takes 10.02 mW,
22.4% of the top. The register clock pins' share was found by timing the
power again with every other register pin held still; a Liberty estimate of
the clock pin tables gives 5% less. Leakage of the top's standard cells is
0.089 mW, 84% of it in the 6,086 SLVT cells, and of a partition's 0.048
mW, 78% SLVT. By unit, u_tagctx takes 18.3 mW (its SRAMs), u_host_out 9.4
mW (2.57 mW of it in 11,963 pads), u_xbar 5.1 mW and u_order 4.0 mW.

3.5 Pictures
------------

``runs/r28/diagnosis/rob_top_hold_pads.png`` marks the pads: about 12,000
in the host strip above u_bank1 (the output queue's scan links, the
registers that capture the lines of u_bank1 and u_bank3, and
``host_line_data``), about 3,900 along the column left of u_bank0 and
u_bank2 (link receive), and few elsewhere. ``rob_top_clock_tree.png`` marks
the tree's buffers and gates and its upper nets: the trunk climbs the
column from the port at its foot, and the buffers crowd the column, the
upper left and the host strip.

3.6 What a New Layout Would Recover
-----------------------------------

The estimates below are taken from the measured figures, each alone; the
pad figures of one class overlap and do not add.

=======================================================  ========================  ==============================
Change                                                   Recovers                  Basis
=======================================================  ========================  ==============================
Hold repair on sign-off's timing of the ports (output    2,049 pads, 164 um2,      every output pad excess
hold at the reference's early arrival)                   0.62 mW
Pads beyond today's need taken out after routing, on     12,268 pads (all          count model, section 3.1
sign-off parasitics                                      classes)
Input ports counted from the reference's mean arrival    744 + 237 + 59 pads       26.0 ps per endpoint
(link, AHB, host)                                        (link, AHB, host)
Partition clock pins 10 to 20 ps later                   443 to 561 pads           41.1 ps setup, 33.1 ps hold
                                                                                   in hand
Scan chain links kept within one clock leaf              2,245 pads, 181 um2       skew and most OCV removed
Copies of ``u_order.return_tag_q`` along the host strip  about 980 cells, 115 ps   lean tree, 0.6 ps/um
Link 0 and 1 pin registers above the notch, by the pins   300 cells, 93 and 48 ps   section 3.2
Setup recovery after routing                             up to 3,429 cells         over-lean count
clk port on the right edge at the row channel            216 ps insertion (132 at  0.72 ps/um pace; about 84
                                                         FF)                       buffers, 0.56 mW
Partition clock pins at the middle of their left edge    133 ps insertion          same pace
Larger buffers on the path to u_bank1/clk                16 ps insertion           BUFx4 stage over 121 um
=======================================================  ========================  ==============================

Moving the clk port or the partitions' clock pins changes the pin plan that
the chip integrates against (*Timpanogos-ROB Integration Notes*, section 2),
and the chip's tree would then meet the same mean arrival from another
side. The partitions' own 286 ps of insertion is added to every top
register; how much a rebuilt partition tree could take out was not
estimated.

3.7 Constraints Against the Specification
-----------------------------------------

The port budgets of the func constraints are those of the specification
(*Timpanogos-ROB Specification*, section 6.2) and the drivers and loads of
the integration notes (section 4). Neither document gives a minimum delay,
and the integration notes hold the input registers against an input that
changes at the clock edge, counted from the mean arrival. As timed, an
input's change counts from the reference pin's early arrival, 26.0 ps
ahead of that edge, so the input constraint is harsher than the
specification by about that much; an output's hold is captured at the same
early arrival, kinder by the same amount, which makes no pad either way.
Three partition pins take more than the partition's specified budget, since
the top is timed against the partition as built: ``bist_fail`` (+13.4 ps),
``relaxed_valid`` (+3.4 ps) and ``retire_tag`` (+2.6 ps). These are
reported and not changed.

4. Sign-off of the Bench Commit
===============================

Run R28 (clean clone of ``13fa543``, six threads) gave ``SIGNOFF PASS
rob_bank: 29 passed``, ``SIGNOFF PASS rob_top: 30 passed`` and ``SIGNOFF
PASS rob_top-eco2: 31 passed`` with ``signoff: every step passed``, its
layouts equal to run R25's digest. Run R29 (clean clone of ``4f774d1``,
eight threads, ``SIGNOFF_FLAGS=--record``) gave:

::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  layout_digest  components match run R25's digest (rob_top 175144, rob_bank 73905)
    SIGNOFF PASS rob_top-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

with the same timing as releases 2.0 and 2.1 at both runs:

============  =================  ============  ===============  =========
Level         Setup, func SS     Hold, func    Power at TT      Frozen
                                 FF
============  =================  ============  ===============  =========
rob_bank      +38.8 ps           +8.4 ps       39.18 mW         n/a
rob_top       +12.6 ps           +9.3 ps       201.46 mW        n/a
rob_top-eco2  +10.3 ps           +7.5 ps       201.48 mW        0 cells
============  =================  ============  ===============  =========

The top's setup figures leave out the 16 lockup latches, whose D paths
borrow. The release run of ``rob_bank`` on R29's build, with its own output
folder and the lock compared, gave ``SIGNOFF PASS rob_bank: 29 passed``
(``runs/r29/rob_bank-release.txt``): 99.2% of lines and branches by the
bench alone and 29 of 30 mutants (19 of 20 in control logic), the
survivors 27 and 99 of section 2.3. The release run of ``rob_top-eco2``
on R29's build had not finished when the session that started it ended.
Run R30 repeated ``make signoff`` on a clean clone of ``918f020`` (this
record's last commit, same RTL, bench and flow as ``4f774d1``) with an
empty HOME at eight threads, which again passed every step with the layouts
equal to run R25's digest (``runs/r30/make-signoff.txt``), and the release
run of ``rob_top-eco2`` on its build gave ``SIGNOFF PASS rob_top-eco2: 30
passed`` (``runs/r30/rob_top-eco2-release.txt``): 99.8% of lines and 99.4%
of branches by the bench alone, 29 of 30 mutants (survivor 15) and 20 of 20
in control logic. That clone stood outside the project's working folder,
so sign-off found no locked limits beside it and did not compare the lock;
``signoff lock`` in the working tree, whose limit files are the same, gave
``LOCK PASS``.

The new bench passed every run in sign-off's bench and gate runs of all
three configurations (15 of 15 and 24 of 24 items), with coverage of 99.8%
of lines and 99.4% of branches at the top by the bench alone.
``bash .ci/run`` on a clean clone of ``346eee9`` with an empty HOME gave
``8 passed, 0 failed`` in 38 minutes, on a machine busy with the
runs above.

5. Left Open
============

- Six MBIST mutants (bank s2:5, s2:90, default 27; top s2:108, s3:0,
  s3:26) survive the bench's own runs, since only a faulty SRAM cell shows
  them and the runs cannot make one without reaching into the design; top
  s3:0 is missed by the extra runs too.
- Top s3:97 changes the first tag offered after reset; the interface
  specification does not fix the starting bank, so no test was written.
- The survivors of section 2.3's first group keep reasons from reading the
  RTL and from runs that exercise their logic, not a proof, and were not
  each tried with three distinct tests.
- The double-error sweep of the ecc run pairs each bit with one check bit,
  about a ninth of the miscorrecting syndromes. Mutants bank s2:91 and
  s3:32 are caught only because the mutant runs start from all ones. The
  in-order window is held to exactly 64 GB/s, which the design gives with
  no margin.
- The twelve runs grew from 7.6 s to 17.9 s, under the 40 s limit.
- The diagnosis infers, and did not measure, why the clock tree and global
  route stages padded: their own timing (estimated parasitics, the layout
  tool's timer) was not rerun. The split of pads between passes within a
  stage is inferred from pad numbers against the logs, uncertain by up to
  604 pads in the global route stage, and the first timing round's hold
  call is taken to be the pass with the scan enable at 1.
- The recoveries of section 3.6 are estimates from today's figures, not
  new layouts, and those of one class overlap. The diagnosis's power
  script gives its own, coarser pad figure (10,578 pads within the slack
  that sign-off leaves, 1.98 mW), which the hold diagnosis's endpoint count
  replaces.
- ``clkbuf_5_2__f_clk/A`` reads 84.1 ps at SS in the diagnosis session,
  over the 80 ps clock transition limit, 61.2 ps in sign-off's table and
  79.5 ps in the project's clock slew check. Which is right was not found,
  and the pin is not in sign-off's list of slew misses.
- The register clock pins' power depends on how the timer applies the
  clock pin tables; counting only the VDD groups would roughly halve it.
- The partition's internal insertion was measured with its own driver at
  20.5 ps of slew, not the top's 28 to 47 ps pin slews, and that session's
  setup reads 3.4 ps under the partition's sign-off at SS, cause not found.
- One comparison (the layout tool's timer with joint input switching
  off) was run by hand and is not part of ``make diagnosis``.
- ``duplicates`` lists repeated loader and table code among the diagnosis
  scripts, left as it is.
