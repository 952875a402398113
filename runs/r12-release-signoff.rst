==================================================
R12 make signoff from a clean checkout
==================================================

1. Run
======

A clean clone of commit ``ce27030`` ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads, with ``build/`` empty. The target
built ``rob_bank`` to GDS and views, ran its whole sign-off beside the top's
layout, built ``rob_top`` to GDS, repaired it in ECO rounds until sign-off's
slack and electrical checks passed, ran the top's whole sign-off and then
the project's own checks. It took 31 minutes (09:08 to 09:39). The figures went to
``runs/signoff.csv``, and the verdict lines are kept in ``runs/r12/``.

2. Results
==========

Both levels signed off.

=========================  ==========================  ==========================
Figure                     rob_bank                    rob_top
=========================  ==========================  ==========================
Verdict                    SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
Setup slack, func SS       +36.5 ps                    +1.2 ps
Hold slack, func FF        +7.6 ps                     +2.4 ps
Static drop (limit)        0.45% (0.6%)                1.63% (1.8%)
Power (workload)           39.3 mW                     198.4 mW, banks included
Synthesized cells          21,405                      33,048
Placed cells               27,884                      51,470
Mutants, all / control     96.7% / 95.0%               96.7% / 100%
DRC, LVS                   clean                       clean
=========================  ==========================  ==========================

The top's ECO rounds are listed below (``eco:`` lines of ``make eco``).

=====  ==============================  ==========  =========================================
Round  Sign-off before the round       Ends        ECO
=====  ==============================  ==========  =========================================
1      setup -25.5 ps                  114         read data clock on 4 leaves, 103 hold
                                                   pads removed, 19 enable gates moved
2      setup -68.2 ps, 1 slew pin      6           4 pads removed, 1 driver sized up,
                                                   5 enable gates moved
3      setup -10.9 ps                  1           repair only
last   setup +1.2 ps, hold +2.4 ps     0           none
=====  ==============================  ==========  =========================================

A run of the same rounds in the working tree, before this one, gave the
same figures at every round.

The own checks gave the results below (``runs/r12/own-checks.txt``).

=========================  ===================================================
Check                      Result
=========================  ===================================================
SLVT share                 8.8% of cells in rob_bank, 5.7% in rob_top (25%)
Utilization                rob_bank 53.4% at the floorplan, 58.9% final;
                           rob_top over the L 75.8% and 78.0%, 37.6% above
                           the notch
Scan shift                 one chain of 6,106 flops in rob_bank, one of
                           33,942 through all four banks at the top
Reset (four-state)         12 control outputs known after reset, RTL and
                           final netlist
IR at each instance        worst 2.89% of 0.63 V at 1.25 times the power
                           (u_bank3 VSS), limit 3%
Flat timing                11 of 12 pass; flat func SS misses by 0.28 ps
=========================  ===================================================

3. Causes and fixes
===================

Two runs were stopped before this one. The first, on ``3998766``, had the
new bump rows but left ``host_line_ready`` 12.8 ps short of the output
queue's clock gate enables after three rounds, in which the repair changed
almost nothing. The enable logic sat beside the queue's control flops at
x = 160 um, while the pin and the clock gates stand at x = 310 um, so the
path ran 300 um. A third buffer ahead of the entry gates (a trial in the
working tree) moved the miss to the head gate, whose registers drive the
host ports and cannot be clocked later. The ECO now moves the gates of such
paths to the clock gates they enable, after its repair, and routes their nets
again (``12c0f1c``). The second stopped run repeated the ECO rounds with the
clock check in each, at ten minutes a round; ``ce27030`` leaves it to the
whole run.

4. Open points
==============

The flat run of the function mode at SS misses setup by 0.28 ps on
``ahb_hwdata[4]`` to ``u_regs.counter[73]``. Its input budget counts from a
mean clock arrival of 619.96 ps in the flat netlist, against 619.61 ps on the
bank views, where the same path has +0.07 ps in this script and +1.2 ps in
sign-off. It stood in ``signoff/pending`` until run R13 closed it.

The margins are thin: +1.2 ps of setup and +2.4 ps of hold at the top, and
the drop at u_bank3 is 2.89% against 3%. Sign-off's closing notes (``signoff
help closing``, ASAP7 at 20,000 cells and more) report flat hold inside a
block 4 to 6 ps worse than alone. Here the flat
hold was +1.8 ps against +2.0 ps at ``rob_top`` on the views.
