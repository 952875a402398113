=====================================
R01 First synthesis of both levels
=====================================

1. Run
======

Both levels were synthesized at SS, 0.63 V, 100 C with the 1.0 ns clock,
LVT first with SLVT and RVT allowed, registers kept with their names and
polarity. rob_bank was synthesized alone and rob_top with the partition as a
black box, at each value of NUM_DOMAINS. The figures are the synthesis
tool's own estimate with ideal clocks.

2. Results
==========

The cell counts against the estimates of the statement of work are listed
below.

=========  ===========  ======  =========  ========  ===================
Level      NUM_DOMAINS  Cells   Registers  Estimate  Estimated slack
=========  ===========  ======  =========  ========  ===================
rob_bank   (any)        21,483  6,077      24,000    +1 ps
rob_top    16           32,654  9,446      17,000    -3 ps
rob_top    32           36,526  10,200     17,000    met
rob_top    64           45,069  11,706     17,000    not timed
=========  ===========  ======  =========  ========  ===================

The units of the top at 32 domains came to about 13,800 cells for ordering
control, 6,100 for the allocator, 7,200 for the host output queue, 3,500 for
the crossbar, 1,200 for each link receiver, 1,500 for the tag context and
1,100 for the register port.

3. Decisions
============

NUM_DOMAINS is set to 16, the value that brings the top nearest its
estimate. Every value leaves the top near twice the estimate, because the
flop storage alone (complete and free vectors of 1,024 bits each, the
five-line output queue, four receive FIFOs and the per-domain lists) comes
to about 9,400 registers. The limit of the top is 34,000 cells, so the
synthesized netlist may hold 51,000.

The per-tag state stays at the top. The head advance reads the complete
vector in the same cycle as the tag context SRAM, which a lookup across the
partition boundary could not do, and a free vector in the banks would add a
round trip to the issue path.
