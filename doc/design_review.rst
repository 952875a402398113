.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and their fixes
.. ---------------------------------------------------------------------------

===============================
Timpanogos-ROB Design Review
===============================

1 Findings
==========

The plan of the reorder buffer was reviewed before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the level boundary, the clock, reset and power plans, and the
hazards of the ordering pipeline. That review gave findings R1 to R11. The
plan with those fixes was reviewed again, which gave cases C1 to C6. Every
finding is fixed in *Timpanogos-ROB Specification* and *Timpanogos-ROB
Interface Specification*.

The findings are listed below. A serious finding loses or corrupts data,
hangs the block or misses a target of the specification, and a moderate one
breaks a rule in a case that is rare or that software can avoid. Runs of the
testbench are named by their test (``+test=NAME``), and the pipeline model is
described in *Timpanogos-ROB Ordering Models*.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
R1   With host_line_ready registered at the pin,     serious   The host line register is the head of the       backpressure, workload
     the line register learns of a handshake only              output queue, an empty queue is bypassed into
     after it. It either overwrites a line the host            it, and host_line_ready pops it in the same
     did not take or shows a taken line again, and             cycle.
     the only safe schedule runs the port at 32
     GB/s.
R2   A domain with one strict tag (head equal to     serious   The retire read takes the entry from the tail   pipeline model, single_append
     tail) is retired while its entry is still in              flops when head equals tail, and from the
     the tail flops, so the read returns the host              write buffer on a tag match.
     ID of the previous occupant. With a strict
     issue in the same cycle the new next pointer
     waits in the write buffer behind the read, and
     the domain hangs or retires a wrong tag.
R3   The relaxed candidate register of a bank still  serious   The bank is masked for the cycle after its      pipeline model, relaxed_bank
     shows tag 5 in the cycle after its grant. With            candidate is granted.
     no other requester tag 5 is granted again and
     its line is delivered twice.
R4   With one slot per link in each bank, the next   serious   Two slots per link in each bank, with slot      inorder, workload
     completion of a link waits until the previous             credits kept at the crossbar.
     line is written. With tags returned in order a
     link moves four beats in seven cycles, 37 to
     51 GB/s in all.
R5   A retire request registered at the bank         moderate  The retire request drives the SRAM address and  latency, flat timing of the
     boundary moves the SRAM read to edge 8 and the            enable through the wrapper mux, unregistered,   grant to SRAM path at SS
     output handshake to edge 11, with no reserve              with a partition budget for a route of about
     left.                                                     600 um.
R6   rst_n falls while a link FIFO holds beats. The  serious   The assertion window and its outcome are        reset
     synchronizer delays the internal reset, so                specified, the link controllers are reset with
     beats and issues are still accepted and then              the block, and hreadyout stays high in reset.
     discarded, and their credits never return.                Credits restart as in C3.
     With a full FIFO the link never sends again.
     Holding hreadyout low in reset also breaks
     AHB-Lite.
R7   An MBIST start with 50 strict tags outstanding  moderate  A start is accepted only when the block is      mbist
     leaves zero words in the line and tag context             idle and is otherwise refused with a status
     SRAMs, and a retire granted during the test               bit. The issue and link ports stay closed
     takes the SRAM port.                                      during the test.
R8   An upset in the stored poison bit delivers a    moderate  Poison, length, link and the malformed flag     ecc
     poisoned line as clean, and one in the length             are inside the codeword of beat 0 (139 data
     field delivers a wrong length, with no error.             bits still need 9 check bits). An injection
                                                               register flips chosen bits.
R9   With 32 domains a strict issue for domain 40    moderate  NUM_DOMAINS is 16, 32 or 64, and ordering uses  domains
     indexes past the per-domain state. RTL and                the low log2(NUM_DOMAINS) bits of the domain.
     netlist differ, the tag never retires, and the
     block runs out of tags.
R10  A 12 um column beside the notch offers 437 M5   serious   The column is 30.24 um wide. It lies between    global route of the top
     and M7 tracks for about 600 vertical nets                 the notch and a partition, so the channel       without overflow, congestion
     (three bank feeds and the output of link                  limit does not apply.                           map in the run record
     receive 3).
R11  The listed top storage alone is about 7,100     moderate  The top is planned at 22,000 cells.             first synthesis record of both
     flops at 32 domains, which puts the top near              NUM_DOMAINS and the top-left region are set     levels
     19,300 cells before the FIFOs, allocator,                 from the first synthesis.
     register port and MBIST, above the estimate of
     17,000.
C1   Poison carried only by beat 1, 2 or 3 arrives   serious   The share of the line flags in the check bits   ecc (poison on beat 3 only)
     after the check bits of beat 0 were computed.             is added into the check bits of beat 0 when
     The decoder then corrects the stored poison               the line is written, and line poison is the OR
     bit back to 0 and a poisoned line is delivered            of all beats.
     clean.
C2   A tag freed at its grant can be issued again    serious   A tag is freed only at the host line handshake  backpressure, with every
     while its line still waits in the output                  that delivers its line.                         offered tag checked against
     queue. The host then receives a line for a tag                                                            undelivered lines in all runs
     it has reissued and cannot tell which request
     it belongs to.
C3   If the link controller leaves reset after the   serious   The controller starts with 4 credits, the FIFO  reset
     block, the credits that the block returns                 depth, and the block sends no initial credits.
     after reset are lost and the link never sends.
C4   With beat by beat arbitration at the crossbar,  serious   A bank is granted to one link for a whole       inorder (links backlogged to
     backlogged links interleave their beats into              completion and released early only when that    banks 0, 1, 2, 3, 0), workload
     one bank and hold spread traffic near 20 GB/s.            link's FIFO is empty.
C5   An AHB-Lite write in the first cycles after     moderate  The address phase is captured whenever          reset, regs
     rst_n rises is acknowledged while the register            ahb_hready is high, also in reset. A transfer
     logic is still in reset, and is dropped. A                that meets the register logic in reset is held
     master reset through its own two-stage                    with hreadyout low and completes at edge 4 of
     synchronizer can start at edge 2 of the                   the release, when the logic runs. An address
     release, because two synchronizers can resolve            phase at edge 1 cannot be told from one made
     one edge apart and the block's rst_n may                  in reset and is not held, so integration must
     arrive up to 1.0 ns after the master's.                   start no transfer before edge 2. A master
                                                               reset through its own synchronizer needs three
                                                               or more stages for this.
C6   A parity error in a tag context entry has no    moderate  The line is delivered with an error, the        ecc (tag context injection)
     defined outcome, and error injection cannot               domain stops, STATUS.fatal is set, and INJECT
     reach the tag context to test one.                        can target the tag context.
M1   Link 0 completes lines A and B into its two     serious   A new line takes whichever slot of its link     message model (FREE_SLOT),
     slots of one bank. The write arbiter writes B             is free.                                        errors
     first and returns one credit, and a slot
     pointer that toggles sends the next first beat
     into A's slot, which is still unwritten.
M2   A spurious first beat for a free tag waits in   serious   A slot that holds a tag when the tag is         message model (SLOT_KILL),
     a slot while the host issues that tag. The                allocated or retired is marked and discarded    errors
     last beat completes the line, which is written            at its write.
     and delivered as the new request's data.
===  ==============================================  ========  ==============================================  ==============================

2 Noted Without Fault
=====================

The review also confirmed the following figures, which need no fix:

- The SRAM read to corrected line path is about 0.9 ns in LVT and over 1 ns
  in RVT, so the read path is kept in LVT.
- The partition comes to 53% at its planned size, and the notch to about a
  fifth of the rectangle.
- The pin counts fit the track pitches of their edges, and each lower bank
  takes about a quarter of the M7 tracks over the bank above it.
- The IR split adds to 3.0% at 1.25 times peak power.

3 Open
======

The following weakness was found by the bench and is not fixed. The one
listed here before it, the relaxed candidate pointer of release 1.0 that
moved every cycle and bounded a relaxed line's wait within one pass only,
is closed by release 1.1 (section 4).

- The ``slot_late`` term of the bank's slot discard never decides the
  outcome, since a retire clears the allocated flag and a reissue sets the
  early flag, so mutants on it cannot be caught.

4 Release 1.1
=============

The held relaxed candidate of *Timpanogos-ROB Specification*, section 12,
was reviewed before its patch was written, against that specification and
the change alone, by working cases across the bank and the top. The
findings are listed below, with the severities of section 1.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
H1   A hold select placed at the registers' inputs,  serious   The hold is qualified with the complement of    equiv and rtl of the bank's
     behind their synchronous reset, keeps a                   the partition reset in the ECO (section 12.5).  ECO netlist, gate simulation
     candidate offered through reset. A bank that                                                              from random starts
     powers up with relaxed_valid high then offers
     a tag that was never issued, and its stale
     line is delivered after reset.
H2   The bench's third term (7 later lines written   note      The assumption is stated with the bound         relaxed_hold, every run's
     first) counts only the writes after the line's            (section 12.3), and a failure of the check is   bound check
     slot is complete. A line waiting for a slot               read against it.
     credit or the crossbar lets up to 12 later
     lines of its bank be written and granted
     first.
H3   A completion that arrives before its tag is     note      Stated with the bound (section 12.3).           early_beat with the bound
     issued again and is taken as the new request's                                                            check
     line gives its tag a second line in the
     bench's second term.
H4   The bound of 5,119 grants holds for 16 domains  note      The bound is given as 256 x (NUM_DOMAINS + 4)   retire model invariant at
     and one flat round robin only, and the                    - 1 with the four conditions of the round       its size
     conditions on the arbiter were not stated.                robin (section 12.3).
H5   The partition's candidate rule did not          note      Interface rule added, and the wording of        relaxed_bank, relaxed_hold
     describe the hold, and the bank now shows the             section 12.2 corrected.
     tag being retired at every relaxed grant,
     which the mask covers.
H6   No planned run retires a strict head of the     note      The directed run covers the three cases.        relaxed_hold, mutants of the
     held line's bank, retires the same local tag                                                              change
     in another bank, or resets with relaxed_valid
     high, so mutants of the take compare and of
     the reset priority could survive.
H7   The unregistered retire inputs gain a load and  note      The compare takes them after their input        bank and top sign-off timing,
     17 new endpoints.                                         buffers, and the ECO stage reports the paths.   flat timing
H8   The hold rests on the held tag staying a        note      An invariant of the retire model holds it. An   retire model invariant
     candidate until its retire, which no check                RTL assertion was left out, since it fires
     asserts.                                                  before reset from random starts in the top's
                                                               gate simulation.
===  ==============================================  ========  ==============================================  ==============================

The review found no fault in the RTL of the change. The cases found safe
were the masked cycle after a grant, a retire of the held tag in the cycle
of a hold, a strict retire of the same bank while holding, duplicate and
stale completions of the held tag, a full output queue, another requester
winning the round robin, an MBIST start, a reset in mid-offer in the RTL, a
reissue, the pointer's wrap, a bank with one candidate, the double grant,
starvation of domains and other banks, and the ports of both levels.

5 Release 2.0
=============

The scan chains and spare cells of *Timpanogos-ROB Specification*, section
13, were reviewed twice before the flow was changed. The first review of the
plan gave S1 to S4, and a second review, given only the specification and
the change, worked cases across both levels and gave S5 to S10. The
findings are listed below, with the severities of section 1.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
S1   A lockup latch at the bank's scan_out pins,     serious   No lockup latch drives a port of either level.  shift timing of both levels
     open while clk is low, passes the last bank               Every scan port meets a flop, and each top      at SS in sign-off, scan shift
     bit at about 5.34 ns in shift at SS, against              chain's latch heads its top segment (S2).       check of the final netlists
     4.97 ns that half the period leaves inside;
     the top adds the run to its right edge.
S2   A latch between a top segment and a bank's      serious   Chain k enters at scan_in[k], wired straight    equiv and rtl of the top,
     scan_in is a compare point that only the                  to scan_in[k mod 4] of bank k/4, and continues  shift hold at FF at each
     netlist has, since with the banks as black                after the bank chain through one latch,         crossing, scan shift check
     boxes the 16 bank pins would be driven by a               clocked by the top's tree and open while clk
     top latch that no RTL wire matches.                       is high, to its top segment and scan_out[k].
S3   Four chains cannot each stay inside a quarter   moderate  The bank's flops are split by placement into    floorplan and scan check of
     of the bank, because the line slots hold                  four clusters of equal count, each stitched by  the placed bank in CI
     4,384 of its 6,106 flops near the left edge;              location. The CI check holds counts, not
     two left quadrants give one chain at least                areas.
     2,192 flops and the longest top chain 2,790.
S4   The cluster of partitions is flush with the     moderate  The bank's scan pins stand on its top edge,     floorplan and scan check of
     bottom and right die edges, so bank pins on               in its pin plan (section 13.1).                 the placed bank in CI, the
     the bottom edge face the die edge at u_bank2                                                              top's routing with the bank
     and u_bank3, and on the right edge at u_bank1                                                             abstract
     and u_bank3, where scan nets cannot be routed.
S5   The change edited only rob_bank, rob_pkg and    serious   The hold and its reset priority are part of     relaxed_hold and the bound
     rob_top, so rob_bank_tags kept the picker of              rob_bank_tags, and the bound check and the      check of every bench run on
     release 1.0, and the bound check and directed             relaxed_hold run are part of the bench, with    the RTL, the gate runs of the
     run of release 1.1 left with eco/.                        the goal in both level configurations.          final netlists
S6   Neither mode of sign-off times scan_en, which   moderate  The flat timing check has a scan_enable mode:   flat timing, scan_enable mode,
     is held at 1 in shift and at 0 in function                the shift constraints with scan_en free and     each level and flat, SS and FF
     mode. A late edge at a clock gate's test                  its half-period budget, timed for setup and
     enable stops a shift edge for part of a chain.            hold with the release margins (section 13.3).
S7   The lockup latch's D path in function mode      moderate  Section 13.3 corrected: the bank keeps 300 ps   sign-off's function-mode
     passes no scan multiplexer, and section 13.3              inside for its outputs and 400 ps for its       timing at both levels, flat
     quoted the bank's output budget as 0.7 ns                 inputs, in both modes. A latch open while clk   timing
     inside, which does not fit half a period.                 is high takes the data from the next rising
                                                               edge on, so the path has the whole period.
S8   Sections 6.3 and 9.1 disagreed on what          moderate  Section 6.3 now states what the RTL does: the   xcheck of the RTL and the
     test_mode does to the synchronizer. The RTL               output is held high, and the synchronous reset  netlists, the bench's reset
     holds its output high, so scan patterns                   terms are left to the bench's reset runs.       runs
     cannot exercise the synchronous reset terms.
S9   At the top, a grid point over a tag context     moderate  Every group is placed only in free rows,        floorplan check of the bank
     SRAM or a partition had no rule, and a group              moved up to 15 um (25 um in the bank) from its  (keep-outs), the spare count
     fixed over a macro's halo breaks placement.               grid point and dropped when none fits.          and map in the integration
                                                                                                               notes
S10  The interface tables still gave scan_in and     moderate  Both tables, the plan's section 10 and the      port check of the hand-off
     scan_out a width of 1, and the frozen pin plan            pin plan's generator updated; the scan pins     views, floorplan check
     held the two single scan pins.                            are placed by a settings file of their own.
===  ==============================================  ========  ==============================================  ==============================

Every check named in the last column passed on the final layouts of
release 2.0: in run R25, whose verdict lines are kept in ``runs/r25/``, or,
for the floorplan and scan check of the placed bank, in CI on the release
commit. The gate runs of the final netlists are the twelve runs of the
design file, each with the bound check; ``relaxed_hold`` runs on the RTL.

The second review also noted that the scan shift check must drive each
chain with a pattern of its own, or two swapped chains of equal length
would pass; the check does so. The cases found sound were the chain
arithmetic (6,106 flops in chains of 1,526 and 1,527, 9,519 in segments of
594 and 595, longest chain 2,122 and a spread of 0.1%), the latch polarity
for a bank clock early or late by up to half the shift period, the skew at
the crossing (at most about 82 ps at FF), the pin counts and edges of both
levels, the spare cells' share of cells, area and leakage, and the
equivalence of netlists with spares and latches outside every compare cone.

6 Release 2.1
=============

ORDER_CTRL.FORCE_STRICT and its metal-only ECO (*Timpanogos-ROB
Specification*, section 14) were reviewed twice. A first review of the plan
gave E1 to E6. A second review, given only the specification, the RTL patch
and the planned spare-cell netlist, checked the gates against the RTL over
all 2^20 input values, timed the planned netlist on run R25's layout and
gave E7 to E15. The findings are listed below, with the severities of
section 1.

===  ==============================================  ========  ==============================================  ==============================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ==============================
E1   A field at a bit chosen for read slack lands    serious   FORCE_STRICT is bit 24; a spare buffer near     structure and electrical
     on 24, 26, 27 or 29. ahb_hwdata[24] feeds                 the pin is the port buffer of ahb_hwdata[24],   checks of rob_top-eco2, read
     nothing in release 2.0, has no port buffer and            and the pin leaves the unread-input allowance   timing of bit 24 in sign-off
     is on the unread-input allowance.                         of the ECO configuration.
E2   test_mode holds the register reset low, so the  moderate  The field is also cleared while test_mode is    bench of the patched RTL, scan
     unscanned field loads from scan flops and sets            high; the integration notes name it as the one  shift check of the ECO netlist
     six scan flops from an unknown state.                     functional register off the chains.
E3   The four-state reset check watches 12 outputs   moderate  The check reads ORDER_CTRL after the minimum    four-state reset check of the
     outside the field's cone and makes no register            reset and release and fails on an unknown bit   ECO netlist, ORDER_CTRL case
     access, so a dropped clear passes.                        or a 1.                                         of make check-cases
E4   Sign-off has no figure for spares used, so a    moderate  The frozen figures are the ECO's targets; the   spare map of the ECO database
     goal on it cannot run.                                    spare map counts the spares used and left.
E5   Every reset clears the field, and the first     moderate  The interface specification states that a host  bench run force_strict_reset
     request can be accepted before the first                  relying on the field issues nothing after a
     register write completes.                                 reset until it has written ORDER_CTRL.
E6   The frozen check compares with release 2.0 as   moderate  A committed digest of run R25's placed cells    ECO stage of make signoff,
     rebuilt; a cell moved by a tool or thread                 and fill at both levels; the ECO stage stops    digest case of make check-
     count would pass it while the metal no longer             on any difference.                              cases
     fits the base masks of run R25.
E7   NAND2 and INVx2 on the port buffer's net, with  serious   One gate pair for each branch of the flag,      setup at SS of every class
     the inverter driving both branches 30 um                  taken first, the NAND2s beside the port         register, top and flat, on the
     apart, left alloc_relaxed_q[3] 1.1 ps of setup            buffer. The review's alternative, a second      ECO database
     (60.7 ps in release 2.0).                                 flop forcing the class after the registers,
                                                               was not taken, since it gates four partition
                                                               inputs instead.
E8   Hold at FF missed from ahb_hwdata[24] into the  moderate  Two spare buffers as hold pads after the port   hold at FF in func and shift,
     field (-30.8 ps) and from ahb_hready into read            buffer of ahb_hwdata[24], and two on the        top and flat, on the ECO
     data bit 24 (-18.2 ps), with 280 ps of setup              branch of ahb_hready into the read term.        database
     to spare.
E9   The bus-address decode of bit 24 had 14.2 ps    moderate  The first decode stage takes the spares beside  setup at SS of read data bits
     of setup through six x1 stages with 33 um                 the address port buffers, so each address net   0 to 31, top and flat
     hops.                                                     gains a short stub.
E10  No run exercises the field: the bench of        serious   eco/tb.patch adds the model of the field and    bench and coverage of
     release 2.0 never writes 0x38.                            the directed runs force_strict and              rob_top-eco2, gate runs of the
                                                               force_strict_reset.                             ECO netlist
E11  In test mode the field is a constant, so scan   minor     Not fixable by scan. The integration notes      left open
     cannot test the new cells (a stuck FS input of            state the coverage loss and ask for a
     a class gate is not detected).                            functional sequence in the production test.
E12  The top reset tree holds both polarities, so a  minor     The ECO script starts from the reset            ECO stage log, four-state
     nearest-net query can pick an inverted tap;               register's one inverter and follows buffers     reset check and gate runs of
     the nearest test_mode tap is over 100 um away.            only, so every tap has its root's polarity;     the ECO netlist
                                                               the test_mode tap is static.
E13  The plan named the port issue_strict_forced     minor     Wording corrected.                              this document
     and gave a wrong reason for the issue rule.
E14  The spare flop keeps its spare name, so the     noted     Sign-off's equivalence pairs registers by       equiv and rtl of rob_top-eco2,
     RTL's force_strict_q cannot be matched by                 function.                                       both passed in run R27
     name.
E15  With the field set, one domain retires at most  noted     Stated in the interface specification, section  this document
     every third cycle, and a stopped domain holds             7.3.
     relaxed requests too.
===  ==============================================  ========  ==============================================  ==============================

Every check named in the last column passed on the layouts of run R27,
whose verdict lines and own checks are kept in ``runs/r27/``, and the cases
of ``make check-cases`` failed on their bad inputs in the same build. The
second review also checked, and found sound: the one class term feeding the
banks, the tag context and the ordering control at the same edge; the
register port's address, clears, read of the next value and bit 24 reading
0 at other offsets; the planned gates against the RTL over all 2^20 input
values, with a wrong polarity seen to fail; and the nets and tie cell that
the plan names in release 2.0's netlist. E11 is the one finding left open.
