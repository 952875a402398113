===============================================
R09 rob_top rebuilt on the frozen RTL at 24 um
===============================================

1. Run
======

The top was rebuilt from synthesis on the frozen RTL, with the 24 um
channels of R06, and taken through ECO rounds on the parasitics of
sign-off's timing runs (``--only timing``, later ``--only
slack,electrical``). Each build took 3 to 6 minutes and each round 5 to 15.
The run ended when the 12 um floorplan of R10 routed, and its layouts are
not kept.

2. Results
==========

The sign-off timing of each step is listed below (setup at SS, hold at FF).

=====================================  ==========  ====  ======  =====================
Step                                   Setup (ps)  Ends  Hold    Slew
=====================================  ==========  ====  ======  =====================
First build, before ECO                -35.0       5     -2.8    4 pins, 0.34 ns
ECO round 1                            -23.3       47    pass    pass
ECO rounds 2 and 3                     -22.9       49    pass    pass
All fixes below, before ECO            -7.5        6     pass    pass
All fixes, ECO round 2                 -1.4        1     pass    pass
=====================================  ==========  ====  ======  =====================

3. Causes and fixes
===================

Three rounds stalled near -23 ps on two families of port paths:
``host_line_ready`` to the enables of the output queue's clock gates, and
the register port's write data into ``u_regs``. Reading the paths gave four
causes, each fixed in the flow.

- The port budgets count from the mean clock arrival at the registers,
  which the constraints take on the session's parasitics. The ECO read them
  on estimates before loading sign-off's SPEF, and saw -8.5 ps where
  sign-off read -23.3 ps. Read again after the SPEF, the two agree within 1
  ps.
- Each queue gate feeds about 560 flops, so the tree clocks it about 260 ps
  ahead of the mean. Two buffers ahead of each gate (about 45 ps at SS) move
  it and its entry later. The entries had +128 ps of setup in, +589 ps out
  and +34 ps of hold at FF.
- Hold pads from the clock tree and route stages sat on paths that missed
  setup, with 30 to 50 ps of hold to spare at FF (up to five pads, 90 ps, on
  one register port path). The ECO removes such a pad while every path
  through it keeps 20 ps of hold.
- The test_mode net to the four banks was buffered in one build and not in
  the next: the estimates leave out nets held constant by case analysis.
  The test nets are now estimated and repaired with their case analysis
  lifted, and the port nets and test trees are kept from later repair,
  which had also removed the port buffer of ``host_issue_valid``.

The route stage's repair had run on placement estimates, because extracted
parasitics reach timing only through a SPEF. It now writes and reads one.
