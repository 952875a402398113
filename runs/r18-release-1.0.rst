==================================================
R18 Release 1.0
==================================================

1. Run
======

A clean clone of commit ``a64559f`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads, with ``build/`` empty and HOME
empty, in 44 minutes, beside other runs on the same machine. The same build
was then judged by ``signoff run --release`` at each level, with the lock
compared and an output folder of its own for each (``-j 5`` for rob_bank,
``-j 6`` for rob_top), while ``make handoff``, the pictures and IR maps
(``make picture``, ``floorplan-picture``, ``ir-map``, ``ir-map-instances``,
``congestion``) ran on it. ``make check-cases`` followed. The verdict lines
and own checks are kept in ``runs/r18/``, with the hand-off check and the
model comparison. ``runs/signoff.csv`` is written by this run. This is the
run of release 1.0. Run R17, the same sequence on commit ``5af740b`` ahead
of the bench change below, passed make signoff and both release runs with
the same layout figures (rob_bank 29, rob_top 30 checks at release), and was
superseded by this run before its check cases ran.

2. Changes since R15
====================

The layout inputs are those of R15, so the layout and every layout figure
came out the same, byte for byte in the pictures. What changed is listed
below.

- The bench reads the error counters right after writes of all ones, and
  brings ERR_DUPLICATE to ten. Mutant 4 of rob_top (bit 3 of the all-ones
  read word of ERR_DUPLICATE stuck at 0) survived R15 because no run took
  ERR_DUPLICATE past 1, and it is now caught by the errors run.
- The hand-off check times the slow model itself, in a wrapper with the
  constraints' derates, and holds it to flat timing within 5 ps at every
  port but ``rst_n``. The chip's cell delay derate lands on the model's
  clock-to-output arcs (ratio 1.05 late, 0.95 early) and not on its setup
  and hold arcs.
- The integration notes are a datasheet, with figure tables written from
  this build by ``make datasheet`` and held to it by ``make
  datasheet-check``.

3. Results
==========

The figures of the run are listed below against R15.

=================================  =====================  =====================
Figure                             R15                    R18
=================================  =====================  =====================
rob_bank verdict, make signoff     PASS, 27 passed        PASS, 28 passed
rob_top verdict, make signoff      PASS, 28 passed        PASS, 29 passed
rob_bank verdict, --release        PASS, 29 passed        PASS, 29 passed
rob_top verdict, --release         PASS, 30 passed        PASS, 30 passed
rob_bank setup, func SS            +45.2 ps               +45.2 ps
rob_bank hold, func FF             +8.6 ps                +8.6 ps
rob_top ECO rounds                 1                      1
rob_top setup, func SS             +12.0 ps               +12.0 ps
rob_top hold, func FF              +8.4 ps                +8.4 ps
Flat, worst setup at SS            +11.8 ps (rob_top)     +11.8 ps (rob_top)
Flat, worst hold at FF             +7.6 ps (flat)         +7.6 ps (flat)
Clock pin slew, worst at SS        75.7 ps of 80          75.7 ps of 80
Worst drop at an instance          2.96% (u_bank3 VSS)    2.96% (u_bank3 VSS)
rob_top mutants, bench alone       93.3% and 90%          96.7% and 90%
rob_top coverage, bench alone      99.8% and 99.4%        99.8% and 99.4%
Model in static timing vs flat     not measured           +3.10 ps inputs, -1.00 ps outputs
=================================  =====================  =====================

The make signoff verdicts count one check more than R15's because the lock
was compared here (the clone stood beside the locked limits), where R15's
clone had none to compare.

The own checks all passed, as below.

::

    PASS  flat_timing  rob_top func SS: setup WNS 11.8 TNS 0.0 ps, hold WNS 22.5 TNS 0.0 ps
    PASS  flat_timing  flat func FF: setup WNS 183.4 TNS 0.0 ps, hold WNS 7.6 TNS 0.0 ps
    PASS  clock_slew  rob_top func SS: worst 75.7 ps at clkbuf_4_2_0_clk/A (buffer), limit 80.0 ps, 10703 pins
    PASS  ir_instances  worst 2.96% of 0.63 V at 1.25 times the power (limit 3%)
    PASS  scan_shift  rob_top: 1 chain(s) of 33943 scan flops in all, each shifted with scan_en and test_mode high
    PASS  margins  rob_top setup func SS: +12.0 ps (at least +10.0)
    signoff: every step passed
    PASS  handoff_compare: 7581 figures compared
    PASS  datasheet  doc/integration.rst holds the build's figures

``make check-cases`` on the build at ``a64559f`` listed one case as passed:
the datasheet case found no figure table to change, because the notes of
that commit hold the tables' places only, and the tables are written from
this run. With the notes as written from this run, ``make check-cases`` on
the same build gave ``0 cases passed``, every own check failing on its bad
input, and ``make datasheet-check`` passed.

4. Open
=======

The IR drop at the instances is within the 3% limit but not the 2.7% aim
(section 8.4 of the specification and R16). Two mutants survive with the
reasons of the pending list: survivor 99 of rob_bank (the MBIST gate of a
bank's read, which the top never exercises) and survivor 15 of rob_top (an
inverted MBIST address bit, which only permutes the March C- order). The
design review's open items stand as before. The hand-off models were
compared with flat timing at SS only, and the SRAM figures rest on typical
views.
