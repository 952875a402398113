=============================================
R02 Top placement on a stand-in partition
=============================================

1. Run
======

rob_top at NUM_DOMAINS = 16 was floorplanned as an L of 467.5 x 278.4 um
with a notch of 123.3 x 210.6 um (20.0% of the rectangle), scan-swapped,
stitched and placed at SS. The partitions were a stand-in abstract of the
planned 150 x 120 um with estimated pin timing, so the figures hold only for
paths inside the top.

2. Results
==========

Placement met the target of the issue (WNS no worse than -50 ps), but the
worst path showed a fault of the RTL.

=================  =========
Figure             Value
=================  =========
WNS setup (SS)     -0.9 ps
TNS setup          -0.9 ps
Hold slack         +27.5 ps
Cells              40,022
Utilization        62%
SLVT share         5.8%
=================  =========

The worst path ran from the port ``host_issue_domain[1]`` to
``u_tagctx.buffer_word_q[67]``: about 430 ps of logic after the 500 ps port
budget, through the tail entry multiplexer and the parity tree of the tag
context write. A data input must meet a register at the pins, so the
repair of the placer was hiding a broken rule, not a slow path.

3. Fix
======

The issue fields are now registered at the pins and reach ordering control
one edge after the handshake. One more write can then be in flight to the
tag context, so its write buffer grew from four to five entries and reports
room while three are free.

A scratch global route of this placement showed 140 tracks of overflow on
139 edges, in the row channel under u_bank0 and in the host strip. It rests
on the stand-in's pin plan and is not carried forward.
