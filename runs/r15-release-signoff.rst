==================================================
R15 Release sign-off with margins
==================================================

1. Run
======

A clean clone of commit ``720ead8`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads, with ``build/`` empty and HOME
empty, in 36 minutes. The figures went to ``runs/signoff.csv``, and the
verdict lines and own checks are kept in ``runs/r15/``. The same build was
then judged by ``signoff run --release`` at each level, from a checkout
beside the locked limits, with ``-j 5`` and an output folder of its own, and
``make check-cases`` and ``make handoff`` ran on it at commit ``dd60ec1``,
which changes no layout input. This is the run of record.

2. Cause and fix
================

The run takes in the port path fixes of R14, the frozen outline and pin
plan, the 80 ps clock-path transition limit with its own check, the margins
check in the ECO loop, and the bench's release work (the main bench alone
now meets the coverage and mutant bars). The partition repairs hold to
10 ps, since flat timing reads hold inside it a few ps worse than alone.

3. Results
==========

The figures of the run are listed below against R13.

=================================  =====================  =====================
Figure                             R13                    R15
=================================  =====================  =====================
rob_bank verdict                   PASS, 27 passed        PASS, 27 passed
rob_top verdict                    PASS, 29 passed        PASS, 28 passed
rob_bank setup, func SS            +36.5 ps               +45.2 ps
rob_bank hold, func FF             +7.6 ps                +8.6 ps
rob_top ECO rounds                 3                      1
rob_top setup, func SS             +0.17 ps               +12.0 ps
rob_top hold, func FF              +2.3 ps                +8.4 ps
Flat, worst setup at SS            +0.2 ps                +11.8 ps (rob_top)
Flat, worst hold at FF             +1.5 ps                +7.6 ps (flat)
Clock pin slew, worst at SS        not checked            75.7 ps of 80
Worst drop at an instance          2.89% (u_bank3 VSS)    2.96% (u_bank3 VSS)
rob_top synthesized cells          33,048                 35,006
rob_top placed cells               51,584                 60,737
rob_bank placed cells              27,884                 28,012
SLVT share, rob_top                7.0%                   9.7%
=================================  =====================  =====================

The own checks all passed, as below.

::

    PASS  flat_timing  rob_top func SS: setup WNS 11.8 TNS 0.0 ps, hold WNS 22.5 TNS 0.0 ps
    PASS  flat_timing  flat func FF: setup WNS 183.4 TNS 0.0 ps, hold WNS 7.6 TNS 0.0 ps
    PASS  clock_slew  rob_top func SS: worst 75.7 ps at clkbuf_4_2_0_clk/A (buffer), limit 80.0 ps, 10703 pins
    PASS  ir_instances  worst 2.96% of 0.63 V at 1.25 times the power (limit 3%)
    PASS  margins  rob_top setup func SS: +12.0 ps (at least +10.0)
    signoff: every step passed

``signoff run --release`` gave ``SIGNOFF PASS rob_bank: 29 passed`` with the
lock and the record compared, and ``SIGNOFF PASS rob_top: 30 passed``, the
mutant and coverage bars met by the bench alone. ``make
check-cases`` ended with ``0 cases passed``, every own check failing on its
bad input, and ``make handoff`` built every view with its check passing.

4. Open points
==============

The drop at u_bank3 and u_bank2 (2.96% and 2.95%) is within the 3% limit
but not the 2.7% aimed at; run R16 gives the cause and the changes tried.
The wait of a relaxed line is bound within one pass of its bank's pointer
only, and mutant 4 of rob_top (a bit of the counter saturation) survives,
since the bench never saturates a counter. Both are listed in the README.
