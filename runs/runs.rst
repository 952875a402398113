=========
Run table
=========

Each run that decided something has a record beside this table. Slacks are
at SS with scan, clock gates, 5% OCV and 30 ps of setup uncertainty; hold is
at the fast corner where the stage has a clock tree.

====  ========  ===========  ========  ========  ========  ========  =====  ==========  ===================================
Run   Level     Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
====  ========  ===========  ========  ========  ========  ========  =====  ==========  ===================================
R01   both      synthesis    -3        n/a       n/a       n/a       n/a    78,615      r01-first-synthesis.rst
R02   rob_top   placement    -0.9      -0.9      +27.5     n/a       n/a    79,628      r02-top-placement-standin.rst
R03   rob_bank  routing      +24.3     0         +5.7      0         0      18,270      r03-bank-to-route.rst
R04   rob_bank  sign-off     +49.5     0         +5.2      0         0      18,243      r04-bank-signoff.rst
R05   rob_bank  sign-off     +36.5     0         +7.6      0         0      18,350      r05-bank-signoff-pass.rst
R06   rob_top   ECO, timing  +0.4      0         +11.2     176 (1)   0      118,400     r06-top-route-eco.rst
R07   rob_top   sign-off     +0.4      0         +11.2     n/a       0      118,400     r07-top-signoff.rst
R07b  rob_top   rebuild      -73.8     n/a       n/a       n/a       n/a    118,400     r07-top-signoff.rst
R08   rob_bank  sign-off     +36.5     0         +7.6      0         0      18,350      r08-bank-signoff-present.rst
R09   rob_top   ECO, timing  -1.4      -1.4      pass      n/a       n/a    118,468     r09-top-rebuild-24um.rst
R10   rob_top   ECO, timing  +1.4      0         +9.3      47 (1)    0      110,642     r10-top-12um-closed.rst
R11   rob_top   IR, no ECO   -25.5     -745      pass      n/a       n/a    110,642     r11-top-bump-rows.rst
R12   rob_bank  sign-off     +36.5     0         +7.6      0         0      18,350      r12-release-signoff.rst
R12   rob_top   sign-off     +1.2      0         +2.4      10 (2)    0      110,642     r12-release-signoff.rst
R13   rob_bank  sign-off     +36.5     0         +7.6      0         0      18,350      r13-release-margin.rst
R13   rob_top   sign-off     +0.17     0         +2.3      10 (2)    0      110,642     r13-release-margin.rst
R14   rob_top   ECO, timing  +12.0     0         +8.4      31 (2)    0      110,642     r14-top-port-paths.rst
R15   rob_bank  sign-off     +45.2     0         +8.6      0         0      18,350      r15-release-signoff.rst
R15   rob_top   sign-off     +12.0     0         +8.4      31 (2)    0      110,642     r15-release-signoff.rst
R16   rob_top   IR, grid     n/a       n/a       n/a       88 (2)    n/a    110,642     r16-ir-grid-trials.rst
R18   rob_bank  release 1.0  +45.2     0         +8.6      0         0      18,350      r18-release-1.0.rst
R18   rob_top   release 1.0  +12.0     0         +8.4      31 (2)    0      110,642     r18-release-1.0.rst
R19   rob_bank  rebuild      +45.2     0         +8.6      0         0      18,350      r19-release-rebuild.rst
R19   rob_top   rebuild      +12.0     0         +8.4      31 (2)    0      110,642     r19-release-rebuild.rst
R21   rob_bank  rebuild 1.0  +45.2     0         +8.6      0         0      18,350      r22-release-1.1.rst
R21   rob_top   rebuild 1.0  +12.0     0         +8.4      31 (2)    0      110,642     r22-release-1.1.rst
R22   rob_bank  release 1.1  +24.8     0         +8.6      0         0      18,350      r22-release-1.1.rst
R22   rob_top   release 1.1  +12.0     0         +8.4      31 (2)    0      110,642     r22-release-1.1.rst
R23   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r25-release-2.0.rst
R23   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r25-release-2.0.rst
R24   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r25-release-2.0.rst
R24   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r25-release-2.0.rst
R25   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r25-release-2.0.rst
R25   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r25-release-2.0.rst
R26   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r27-release-2.1.rst
R26   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r27-release-2.1.rst
R27   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r27-release-2.1.rst
R27   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r27-release-2.1.rst
R27   rob_top   ECO 2.1      +10.3(3)  0         +7.5      (4)       0      110,642     r27-release-2.1.rst
R28   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r29-bench-and-diagnosis.rst
R28   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r29-bench-and-diagnosis.rst
R28   rob_top   ECO 2.1      +10.3(3)  0         +7.5      (4)       0      110,642     r29-bench-and-diagnosis.rst
R29   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r29-bench-and-diagnosis.rst
R29   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r29-bench-and-diagnosis.rst
R29   rob_top   ECO 2.1      +10.3(3)  0         +7.5      (4)       0      110,642     r29-bench-and-diagnosis.rst
R30   rob_bank  release 2.0  +38.8     0         +8.4      0         0      18,350      r29-bench-and-diagnosis.rst
R30   rob_top   release 2.0  +12.6(3)  0         +9.3      57 (2)    0      110,642     r29-bench-and-diagnosis.rst
R30   rob_top   ECO 2.1      +10.3(3)  0         +7.5      (4)       0      110,642     r29-bench-and-diagnosis.rst
R31   rob_bank  release 2.2  +25.2     0         +7.7      0         0      18,350      r34-release-2.2.rst
R31   rob_top   release 2.2  +12.3(3)  0         +9.2      n/a       0      110,642     r34-release-2.2.rst
R33   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r34-release-2.2.rst
R33   rob_top   release 2.2  +17.0(3)  0         +10.7     n/a       0      110,642     r34-release-2.2.rst
R34   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r34-release-2.2.rst
R34   rob_top   release 2.2  +11.7(3)  0         +8.1      95 (2)    0      110,642     r34-release-2.2.rst
R35   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r37-release-2.2.rst
R35   rob_top   release 2.2  +13.8(3)  0         +9.6      n/a       0      110,642     r37-release-2.2.rst
R36   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r37-release-2.2.rst
R36   rob_top   release 2.2  +11.6(3)  0         +9.4      n/a       0      110,642     r37-release-2.2.rst
R37   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r37-release-2.2.rst
R37   rob_top   release 2.2  +10.7(3)  0         +9.3      35 (2)    0      110,642     r37-release-2.2.rst
R38   rob_top   release 2.2  +5.9(3)   0         +8.6      n/a       n/a    110,642     r39-release-2.2.rst
R39   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r39-release-2.2.rst
R39   rob_top   release 2.2  +10.7(3)  0         +9.3      35 (2)    0      110,642     r39-release-2.2.rst
R40   rob_bank  release 2.2  +41.1     0         +8.2      0         0      18,350      r40-grant-round-robin.rst
R40   rob_top   release 2.2  +10.7(3)  0         +9.3      35 (2)    0      110,642     r40-grant-round-robin.rst
====  ========  ===========  ========  ========  ========  ========  =====  ==========  ===================================

(1) Global route edges over the derated capacity, all with free tracks.
(2) Gcells over capacity in the global route map of the layout stage, before
    the ECO rounds. Detailed routing ended with no violation.
(3) Over every end but the 16 lockup latches, whose D paths borrow and read
    0.0 ps in sign-off's figure. R23 failed four own checks and R24 the
    hand-off check; R25 is release 2.0.
(4) The ECO routes 66 changed nets in the router's ECO mode on release
    2.0's routed database, and detailed routing ended with no violation.

The area is the core area for rob_bank, the die area of the L for R06 and
R09 to R13, and the synthesized cell area of the top for R01. R02 used a
stand-in partition abstract.
