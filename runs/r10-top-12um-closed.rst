==================================================
R10 rob_top at 12 um channels, closed by ECO
==================================================

1. Run
======

The top of R09 with every fix, on a floorplan with 12 um channels between
the partitions, was built from synthesis to GDS at eight threads (about 4
minutes) and repaired in ECO rounds on sign-off's parasitics until
``signoff run --only slack,electrical`` passed. The die is an L of 474.93 x
291.06 um with a notch of 123.71 x 223.02 um (20.0% of the rectangle).

2. Results
==========

The route of each floorplan is compared below.

=================================  ===============  ===============  ===============
Figure                             24 um (R06)      12 um, first     12 um (R10)
=================================  ===============  ===============  ===============
Gcell edges over capacity          176              21,117           47
Setup at global route (ps)         -23.9            -81.0            +2.4
Die area of the L (um²)            118,468          110,642          110,642
=================================  ===============  ===============  ===============

Sign-off timing through the ECO rounds is listed below.

=====================================  ==========  ====  ======  =====================
Step                                   Setup (ps)  Ends  Hold    Slew
=====================================  ==========  ====  ======  =====================
Routed, before ECO                     -31.1       136   pass    4 pins, 0.384 ns
ECO round 1 (455 hold pads removed)    -19.4       12    pass    3 pins, 0.326 ns
ECO round 2                            -4.6        7     pass    pass
ECO rounds 3 and 4                     -2.0        3     pass    pass
ECO round 5 (read data clock)          -1.2        4     pass    pass
ECO rounds 6 and 7                     +1.4        0     +9.3    pass
=====================================  ==========  ====  ======  =====================

The last run read ``setup_slack_ns=0.001362 hold_slack_ns=0.009276`` and
``PASS electrical 13 of 13``. Round 7 ran on a layout that had already
passed and changed no figure.

3. Causes and fixes
===================

At 12 um the repairs buffered the lower banks' line outputs in the
channels, the only rows on their way, and about 1,000 line wires were drawn
sideways through them (column channel M3 392 of 333 tracks, row channel M2
392 of 310). These nets are now kept unbuffered and rise about 140 um on M7;
their worst slew after extraction was 236 ps against 320 ps. Synthesis
merged each line bit in an AO32 feeding an AO221, with a left and a right
bank in each gate, so every bit crossed the column channel twice. The
placement stage exchanges the AND terms of the 522 gate pairs so that the
left banks are merged first, which the equivalence checker proved. Each
``host_line_data`` pin now stands above the matching pin of ``u_bank1``,
which cut the overflow from 162 edges to 30 before the timing fixes of R09
added a few.

The last 2 ps were on the register port's write data into its read data
flops, which are clocked about 68 ps ahead of the mean arrival. The ECO
inserts one buffer ahead of their clock pins on each of the five leaves
(once), since they drive only their ports with +152 ps to spare.

4. Open points
==============

The setup margin is +1.4 ps. ``make signoff`` repeats these rounds from a
clean checkout but starts its first round with the read data clock step, so
it may close in fewer or more rounds than this run did.
