=======================================
R06 rob_top routed and closed by ECO
=======================================

1. Run
======

rob_top at NUM_DOMAINS = 16 was synthesized with the partition as a black
box timed by its slow view, floorplanned on the real partition abstract,
placed, given its clock tree, routed and filled, then repaired in three ECO
rounds on the parasitics of sign-off's own timing runs. The die is an L of
488.5 x 302.9 um with a notch of 125.3 x 235.7 um (20.0% of the rectangle)
and 45 bumps (22 VDD, 23 VSS).

2. Results
==========

Each stage is listed below at SS with the partition views (hold at FF).

===================  =========  ========  ========  =============  =====  ======
Stage                WNS (ps)   TNS (ps)  Hold      Overflow       DRC    Cells
===================  =========  ========  ========  =============  =====  ======
Synthesis            +2 (est.)  n/a       n/a       n/a            n/a    33,177
Placement            +32.7      0         +5.1      n/a            n/a    41,317
CTS                  +0.3       0         +7.3      n/a            n/a    46,004
Global route         -23.9      -300.8    +0.9      176 edges (1)  n/a    54,325
Detailed route       -4.1       -4.1      +4.5      n/a            0      54,106
Sign-off, routed     -36.6      n/a       -7.2      n/a            0      n/a
ECO 1, sign-off      -79.2      n/a       pass      n/a            0      n/a
ECO 2, sign-off      -0.9       n/a       pass      n/a            0      n/a
ECO 3, sign-off      +0.4       0         +11.2     n/a            0      about 58,000
===================  =========  ========  ========  =============  =====  ======

(1) 176 gcell edges over the capacity as derated for the router, all with
free tracks.

The last timing run of sign-off passed every timing check:
``PASS slack 42 of 42`` and ``PASS electrical 13 of 13``, with
``setup_slack_ns=0.000437 hold_slack_ns=0.011206``.

3. Causes and fixes
===================

With 12 um channels the output queue's line multiplexers were placed where
the channels cross, since only M7 may cross a partition, and 35,963 gcell
edges overflowed at a WNS of -96 ps. The channels were widened to 24 um and
the host strip to 30 um, soft blockages kept cells out of the channels
during global placement, and the host line control pins moved to the middle
of the data pins. The channels are therefore wider than the 12 um of the
specification, which stays an open item.

Detailed routing first stopped on bank and SRAM pins off the track grid
(DRT-0073); macro origins are now multiples of 0.048 um. Link pins that
touched the notch edge gave 604 spacing markers and now stand 0.096 um back.

The layout tool's own extraction read 30 to 100 ps away from sign-off's on
the same database, while loading sign-off's SPEF reproduced its figures to
the picosecond, so the ECO stage repairs on that SPEF. The first ECO round
also ran design repair, which added 3,208 slew buffers and cost 80 ps on the
long wires into the banks; it was removed. Closure at +0.4 ps rests on the
hand-started ECO rounds: ``make`` alone does not yet repeat it.

4. Paths to watch
=================

The paths that set the margin are listed below.

- ``host_line_ready`` to the enables of the output queue's clock gates,
  whose clock arrives early because each gate drives a 560-flop entry.
- The lowest-free-tag search of the allocator, about 24 stages.
- The tag context SRAM output to the domain ready flags, 240 ps of SRAM and
  17 stages.
- ``line_valid`` of each bank to about 2,800 queue bits, which also need
  hold padding against the early bank outputs.
