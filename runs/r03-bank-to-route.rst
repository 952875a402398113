=====================================
R03 rob_bank through routing
=====================================

1. Run
======

rob_bank was taken from synthesis through floorplan, scan, placement, clock
tree and detailed routing with four threads. The core is 151.0 x 121.0 um at
53% starting utilization, with the five SRAMs flush with the bottom edge in
back-to-back pairs (MX and R180), so that their read data faces the
correction logic, and three logic channels of 22.5 um between them.

2. Results
==========

Each stage of the run is listed below, at SS with scan flops, clock gates,
5% OCV and 30 ps of setup uncertainty.

=========  ========  ========  =======  ======  ==========  =====
Stage      WNS (ps)  TNS (ps)  Hold     Cells   Violations  SLVT
=========  ========  ========  =======  ======  ==========  =====
Placement  +30.6     0         n/a      24,102  n/a         2.6%
CTS        +13.8     0         +5.4     26,908  n/a         7.9%
Routing    +24.3     0         +5.7     27,654  0           3.4%
=========  ========  ========  =======  ======  ==========  =====

The clock tree reached 6,082 sinks with 442 buffers, latency 166 to 336 ps
and a largest slew of 41.4 ps at a register. Hold repair after the tree added
1,401 buffers. The placed netlist was proved equal to the RTL with scan_en
held at 0.

3. What failed
==============

The first timing sign-off of the routed bank failed on 31 ports without a
buffer and on -2.8 ps of hold at the fast corner. The flow now buffers every
port and repairs hold at both corners, and the rerun passed every timing
check with +44.0 ps of setup and +6.6 ps of hold.

Before repair, the path from the write arbiter's round-robin pointer through
a select of fanout 42 to the SRAM write data arrived 132 ps late. Repair
closes it, but it is the first path to watch when the bank grows. The
``bist_start`` input reached the MBIST state through four gates and is now
registered at the boundary.
