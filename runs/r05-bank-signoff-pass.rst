========================================
R05 rob_bank signed off after slot fix
========================================

1. Run
======

The bank RTL changed after R04: a new line takes whichever slot of its link
is free, and a slot that holds a tag at its allocation or retire is
discarded at the write (message model findings M1 and M2). The flow was
rerun from synthesis to views and GDS, and the bench gained the reset
rules of the interface specification and stronger runs. One whole sign-off
run with ``--record`` then gave SIGNOFF PASS, and its figures are the rows
of ``runs/signoff.csv``.

2. Results
==========

The verdict line was ``SIGNOFF PASS rob_bank: 27 passed``. The main figures
are listed below, with R04 for comparison.

=========================  =============  =============
Figure                     R04            R05
=========================  =============  =============
Setup slack, func SS       +49.5 ps       +36.5 ps
Hold slack, func FF        +5.2 ps        +7.6 ps
Clock skew                 28.5 ps        25.4 ps
IR drop (limit 0.6%)       0.47%          0.45%
Power (workload)           39.2 mW        39.3 mW
Synthesized cells          20,933         21,405
Placed cells               27,679         27,884
Utilization                59.1%          58.9%
Mutants, all / control     24/30, 14/20   26/30, 14/20
Line coverage              not run        99.2%
Branch coverage            not run        99.1%
=========================  =============  =============

Routing, DRC and LVS were clean in both runs. The DRC deck ran on 42 of 208
windows of 10 um, as it does for a die of this size, and the SRAMs are black
boxes in the GDS because the kit ships no layout for them.

3. What is left
===============

The hold margin of +7.6 ps at FF is thin for flat timing, which reads a few
picoseconds worse than the partition alone. The four surviving mutants sit
in the MBIST comparator and element counter, which a fault-free SRAM model
cannot expose, and in the relaxed picker's tree and the tag flag clear.
