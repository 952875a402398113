===========================================
R08 rob_bank sign-off on the frozen sources
===========================================

1. Run
======

The flow and the scan stitching changed after R05 (the port's old net is
renamed after stitching), and the top's synchronizer changed, so the bank
was rebuilt from its floorplan to GDS and views with eight threads (about
one minute) and run through one whole sign-off (6 minutes). The partition's
RTL is the same as in R05.

2. Results
==========

The verdict was ``SIGNOFF PASS rob_bank: 28 passed``. Every figure equals
that of R05, as listed below, so the layout is reproduced exactly from the
committed scripts.

=========================  =============  =============
Figure                     R05            R08
=========================  =============  =============
Setup slack, func SS       +36.5 ps       +36.5 ps
Hold slack, func FF        +7.6 ps        +7.6 ps
IR drop (limit 0.6%)       0.45%          0.45%
Power (workload)           39.3 mW        39.3 mW
Synthesized cells          21,405         21,405
Placed cells               27,884         27,884
Line / branch coverage     99.2% / 99.1%  99.2% / 99.1%
Mutants, all / control     26/30, 14/20   26/30, 14/20
=========================  =============  =============

3. What is left
===============

Seven mutants survived (two in the MBIST controller, which a fault-free
SRAM model cannot expose, three in the tag flags and relaxed picker, two in
the slot hit logic of the assembly). The DRC deck ran on 42 of 208 windows,
as it does for a die of this size.
