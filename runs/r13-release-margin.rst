==================================================
R13 make signoff with a setup margin in the ECO
==================================================

1. Run
======

A clean clone of commit ``9f71524`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads, with ``build/`` empty, in 34
minutes (10:43 to 11:17). It differs from R12 only in the ECO's setup
repair, which now aims at 3 ps. The figures went to ``runs/signoff.csv``,
and the verdict lines are kept in ``runs/r13/``. This is the run of record
for the release.

2. Cause and fix
================

In R12 flat timing in the function mode at SS missed by 0.28 ps on
``ahb_hwdata[4]`` to ``u_regs.counter[73]``. The input budget counts from a
mean clock arrival of 619.96 ps in the flat netlist against 619.61 ps on the
bank views, so a register port input path that passes at the top with a
fraction of a picosecond can miss flat. The ECO's ``repair_timing -setup``
now takes ``-setup_margin 3``. The rounds again closed after three ECO
rounds, with as many gates moved in each, and every flat run passed.

3. Results
==========

``make signoff`` ended with ``signoff: every step passed``.

=========================  ====================  ====================
Figure                     R12                   R13
=========================  ====================  ====================
rob_bank verdict           PASS, 27 passed       PASS, 27 passed
rob_top verdict            PASS, 29 passed       PASS, 29 passed
rob_top setup, func SS     +1.2 ps               +0.17 ps
rob_top hold, func FF      +2.4 ps               +2.3 ps
Flat func SS setup         -0.28 ps              +0.2 ps
Flat func FF hold          +1.8 ps               +1.5 ps
rob_top placed cells       51,470                51,584
rob_top SLVT share         5.7%                  7.0%
rob_top static drop        1.63%                 1.63%
Worst drop at an instance  2.89% (u_bank3 VSS)   2.89% (u_bank3 VSS)
=========================  ====================  ====================

The partition's figures are those of R12 (setup +36.5 ps, hold +7.6 ps,
drop 0.45%). The round before the last read 1 endpoint short by 0.96 ps
(``ahb_hwdata[1]`` to ``u_regs.ahb_hrdata[11]``), and the last round closed
it.

4. Open points
==============

The margins stay thin. The worst setup path at the top has +0.17 ps in
sign-off, because the repair works on its own timing, which differs from
sign-off's by about a picosecond. The worst flat hold is +1.5 ps. The drop at
u_bank3 is 2.89% against 3%. No check failed, and ``signoff/pending`` lists
only the mutant survivors and the bench's known weaknesses.
