============================================================
R26 and R27 Release 2.1, Metal-only ECO of ORDER_CTRL
============================================================

1. Change
=========

Release 2.1 adds ORDER_CTRL.FORCE_STRICT (*Timpanogos-ROB Specification*,
section 14): a read-write field at bit 24 of offset 0x38 that makes every
request accepted at the issue port strict. It is a metal-only ECO of
``rob_top`` on release 2.0's routed database. The RTL and bench changes are
``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to a copy of
release 2.0's sources, and the layout change is the stage
``flow/rob_top/eco_spares.tcl`` of ``make signoff``.

Run R26, a clean clone of commit ``c96eab7`` (release 2.0 and its records),
ran ``make signoff`` with an empty HOME at eight threads and gave
``SIGNOFF PASS rob_bank: 29 passed`` and ``SIGNOFF PASS rob_top: 30 passed``
with every own check. Its final layouts of both levels matched the digest
of run R25's placed cells and fill (``eco/r25_layout.digest``): the base
layers that release 2.0's masks are made from rebuild exactly on this
machine. Those layouts were the start of the ECO's development.

The bench of release 2.1 (``eco/tb.patch``) models the field and adds the
directed runs ``force_strict`` and ``force_strict_reset``. Broken copies of
the patched RTL were each seen to fail them: no forcing, forcing at the
banks only, forcing at the ordering control only, the field seen at the
write's own edge, no clear by ``test_mode``, no clear by reset, a read of
the old value in place of the next one, bit 24 read at other offsets and a
stuck read select; release 2.0's RTL fails both runs too. The bench's
reset start drove ``rst_n`` low from time 0, so from a random four-state
start the pin had no falling edge and the synchronizer cleared one edge
late; it now drives ``rst_n`` high at time 0 and low a quarter period
later. Of seeds 1 to 100 of the ``latency`` run in the four-state simulator
from a random start, seeds 2, 4, 7, 10, 11, 20, 22, 24, 26, 43, 46, 50, 52,
59, 60, 64, 73, 74, 76, 77, 90, 92, 94, 95 and 98 failed before and all
pass after. The figures of the existing runs are unchanged on the patched
RTL (64.00 GB/s, 10 cycles of strict latency, relaxed wait at most 144
grants) and in the gate runs of the ECO netlist in run R27, which print
the same FIGURE lines as those of release 2.0's netlist.

2. ECO Stage
============

The stage finds every net that it joins from names of ports and registers
and the buffer trees behind them, takes the nearest free spare of each kind
to the logic that it joins, rewires the netlist, destroys the wires of the
changed nets alone and routes them incrementally, with M8 and M9 above the
routing layers. Three layouts were timed in sign-off's slack check on the
way, each on run R25's start:

- One class gate (NAND2 and INVx2) on the net of the port buffer of
  ``host_issue_relaxed``, its inverter driving both branches. The layout
  tool's own timing read ``alloc_relaxed_q[3]`` 80.7 ps short of setup at
  SS: the inverter sat 30 um from both branches, and the branch to the four
  allocation registers had 61.0 ps in release 2.0. The independent review
  (*Timpanogos-ROB Design Review*, section 6, E7) found the same on its own
  estimate.
- A gate pair for each branch of the flag, both NAND2s beside the port
  buffer and taken first. Sign-off: ``alloc_relaxed_q[3]`` +35.0 ps, but
  hold at FF missed from ``ahb_hwdata[24]`` into the field (-17.9 ps) and
  from ``ahb_hready`` into read data bit 24 (-6.2 ps), and the register
  port's read data paths fell from +12.6 to +5.5 ps, because the bus
  address decode hung on the address trees through stubs up to 30 um long.
- Two spare buffers as hold pads on each of those two paths, and the
  address decode's first stage drawn to the roots of the address trees.
  Sign-off passed with +10.3 ps of setup and +7.5 ps of hold at the top,
  and flat timing with +10.2 and +7.2 ps.

A fourth layout kept the tie cell of read data bit 24 without its net, and
sign-off's frozen check then counted one cell removed. The tie cell now
keeps its net with no load (``cells_removed`` 0).

3. Run R27
==========

Run R27, a clean clone of commit ``62eb9b9`` with an empty HOME, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 68 minutes. It built
release 2.0 from the RTL, closed the top in its timing rounds, signed off
both levels, held the rebuilt layouts to run R25's digest, made the ECO and
signed it off:

- ``SIGNOFF PASS rob_bank: 28 passed``
- ``SIGNOFF PASS rob_top: 29 passed``
- ``PASS  layout_digest  components match run R25's digest (rob_top 175144, rob_bank 73905)``
- ``SIGNOFF PASS rob_top-eco2: 30 passed``
- ``signoff: every step passed``

The verdict lines are in ``runs/r27/``, with the own checks of both
releases (``own-checks.txt``), the ECO stage's choices
(``eco-stage.txt``) and the spare map of the ECO
(``spares_rob_top-eco2.txt``). The ECO's frozen check found no change in
the base layers, pins, outline, M8 or M9, and its goals held cells added,
removed, moved and resized at 0. Equivalence and the RTL check proved the
ECO netlist against the patched RTL, with the field's spare flop paired to
``u_regs.force_strict_q``. The gate runs of both the synthesized and the
final netlists passed all 24 runs, the two new directed runs among them.

``signoff run signoff/rob_top-eco2.toml --release --out
build/signoff/rob_top-eco2-release`` on the same build is listed in section
5, and ``make handoff`` built the views from the ECO database and passed its
checks (``runs/r27/handoff-check.txt``).

4. Before and After
===================

The table compares release 2.0 (``rob_top``) with release 2.1
(``rob_top-eco2``), both from run R27.

===========================================  ======================  ======================
Figure                                       Release 2.0             Release 2.1
===========================================  ======================  ======================
Components (cells, fill, taps)               175,144                 175,144, equal digest
Cells added, removed, moved, resized         .                       0, 0, 0, 0
Spares used and left                         0 and 682               33 and 649
Nets rerouted (frozen figure)                .                       67
Setup at SS, func, top                       +12.6 ps                +10.3 ps
Hold at FF, func, top                        +9.3 ps                 +7.5 ps
Setup at SS and hold at FF, shift, top       +775.3 and +9.3 ps      +775.3 and +9.3 ps
Flat setup at SS and hold at FF, func        +12.5 and +8.4 ps       +10.2 and +7.2 ps
Flat hold at FF, shift and scan_enable       +8.4 ps                 +8.4 ps
Read data bit 24, setup SS and hold FF       tied low                +33.4 and +20.1 ps
alloc_relaxed_q[3] setup at SS               +61.0 ps                +32.9 ps
issue_relaxed setup SS and hold FF           +79.4 and +53.9 ps      +36.9 and +67.0 ps
FORCE_STRICT flop, setup SS and hold FF      .                       +155.9 and +7.5 ps
IR drop, worst bank instance at 1.25 x       2.86%                   2.86%, each instance
                                                                     equal to 0.01 mV
IR drop, rob_top                             1.62%                   1.62%
Power at TT                                  201.46 mW               201.48 mW
Wire length                                  810,290 um              811,543 um
===========================================  ======================  ======================

The setup of the register port's read data paths fell by 1.3 to 3.5 ps at
every bit, scan input paths among them, since the new wires in the
register port's region load and couple with its nets. The read term of bit
24 has its worst setup from ``ahb_hwdata[24]`` through the port buffer and
its two hold pads. Its hold at FF is set by ``ahb_hready``'s two pads, and
the field's hold by those of ``ahb_hwdata[24]``.

5. Release Bars, Hand-off and Check Cases
=========================================

``signoff run signoff/rob_top-eco2.toml --release --out
build/signoff/rob_top-eco2-release`` on R27's build took 22 minutes and
gave ``SIGNOFF PASS rob_top-eco2: 31 passed``, the lock compared and the
record within 2% of ``runs/signoff.csv``. The bench alone covered 99.8% of
the lines and 99.4% of the branches (the counter saturation branch and two
MBIST lines are missed, as in release 2.0), and caught 29 of 30 mutants and
19 of 20 in control logic. The survivors are release 2.0's inverted MBIST
address bit, with its reason in ``signoff/pending``, and a stuck valid bit
at entry 4 of the tag context's write buffer (mutant 107), which the
directed run ``wbuf`` of the configuration's extra runs catches in ``make
signoff`` but which none of the bench's own twelve runs, the only ones that
the release bars count, reaches; run R25's release run of ``rob_top`` had
both survivors too. No mutant of the draw
fell in the new logic; the broken copies of section 1 stand in for that.
``rob_bank`` keeps release 2.0's release run (R25).

``make handoff`` on the same build wrote the views from the ECO database in
two minutes, the tools taking their cached results for unchanged inputs.
The abstract equals release 2.0's but for its header. Its check passed
(``runs/r27/handoff-check.txt``), and each model is within 5 ps of flat
timing at every port but ``rst_n`` (worst +4.19 ps at ``scan_in[4]`` at
SS; ``runs/r27/model-vs-flat-*.txt``). The models now time
``ahb_hwdata[24]``, 36 register port inputs in all. With the field's flop
in the tree, another register lies nearest the mean clock arrival at SS:
the resolved SDC's reference pin moved from
``g_link[0].u_link_rx.g_entry[2].stored[58]`` to
``g_link[1].u_link_rx.group_bad``, and its error at TT and FF fell from up
to 4.8 ps to 1.6 ps.

``make check-cases`` on the same build took 44 minutes and ended with
``0 cases passed``: every own check failed on its bad input
(``runs/r27/check-cases.txt``). The new cases failed as follows:

- the reset check on the release 2.1 RTL with FORCE_STRICT's clear taken
  out: ``FAIL  xcheck  RTL: ORDER_CTRL unknown in 5 of 5 reads``;
- the digest check on the partition with one cell moved by a site, after
  the same check passed on the unmoved layouts: ``FAIL  layout_digest
  rob_bank: cell _21597_ (INVx1_ASAP7_75t_L) at (41.094, 91.530) FS differs
  from the digest``;
- the spare map on a layout without nets: ``FAIL  spare_map
  tests/cases/spares_no_nets.def has no NETS section``;
- the chain comparison on a report with chain 3 one flop short:
  ``FAIL  scan_lengths``.

CI (``bash .ci/run`` on a clean clone of ``e2e8177`` with an empty HOME,
which adds the lock, design and bench checks of ``rob_top-eco2``) gave
``8 passed, 0 failed`` in 13.5 minutes.

6. Left Open
============

- The register port keeps +10.3 ps of setup at the top and +10.2 ps flat,
  against the 10 ps margin; release 2.0 had +12.6 and +12.5 ps.
- Scan does not test the 33 spare cells of the change, since the field is
  held at 0 in test mode. No tester sequence for them is given.
- Mutant 107 (a stuck valid bit of the tag context's write buffer)
  survives the bench alone; only the extra run ``wbuf`` catches it.
- A second draw of mutants (seed 2) reached 80% and 18 of 20 on the bench,
  under the 85% bar, with eight survivors in release 2.0's logic;
  sign-off's own draw passes (29 of 30, 19 of 20 in the release run).
- The final DEF has new or changed wires on 70 nets: the 66 that the stage
  changed (33 new nets, the 21 nets of the design that it joined and the
  tie nets of the 12 groups used) and four that the router moved to make
  way (``_12505_``, ``_12512_``, ``_12529_`` and ``net3824``). Sign-off's
  frozen check counts 67 nets rerouted and holds only M8 and M9 to the
  start, so the four moves are allowed but are not the strict "changed nets
  only" of the plan.
