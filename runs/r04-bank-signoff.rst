=====================================
R04 First full sign-off of rob_bank
=====================================

1. Run
======

The routed rob_bank of R03, with its ports buffered, hold repaired at both
corners, filled and merged to GDS, went through one whole sign-off run with
four cores. The RTL was that of the bench with twelve runs, before the slot
changes of R05.

2. Results
==========

Every layout, timing and deck check passed. The checks that failed were the
functional ones listed below.

=========  ======  ====================================================
Check      Status  Report line
=========  ======  ====================================================
bench      fail    run test=reset: read at release completed at edge 2
                   of the release
gatesim    fail    the same run, from every start state
coverage   error   not run, because test=reset did not pass
mutants    fail    80 % (at least 85), 24 of 30 caught; control 70 %,
                   14 of 20 caught
record     error   runs/signoff.csv has no row for rob_bank
=========  ======  ====================================================

The main figures of the run are listed below.

======================  =============================================
Figure                  Value
======================  =============================================
Setup slack, func SS    +49.5 ps
Hold slack, func FF     +5.2 ps
Clock skew              28.5 ps, port skew 11.1 ps, slew 31.7 ps (TT)
IR drop                 0.47% on VSS, 0.43% on VDD (limit 0.6%)
Power (workload)        39.2 mW, of which 32.8 mW in the SRAMs
Core                    150.8 x 121.0 um, utilization 59.1%
Cells                   20,933 synthesized, 27,679 placed
DRC, LVS                clean, 0 router violations
Line rate, latency      64.00 GB/s, 10 cycles
======================  =============================================

3. Cause and fix
================

The reset run failed because the bench expected the register port to hold a
transfer whose address phase came at edge 1 of the release. The register
port now takes address phases from edge 3, as the interface specification
states for a master reset through its own synchronizer, and the bench
follows that rule.

The surviving mutants were in the MBIST comparator (a perfect SRAM model
never miscompares), in the relaxed picker's tree, in the write arbiter's
pointer and in the slot flag update. They are answered with better tests,
never with changes to the design.
