==================================================
R16 Top grid trials for the drop at the instances
==================================================

1. Run
======

The grid of R13's top was changed and its static drop solved again with
sign-off's own IR analysis, at the grid stage, on R13's placement and
instance powers, with each layer's or via level's resistance cut to 1% in
turn to find where the drop arises. One grid was taken through the flow and
sign-off's ``power`` and ``ir`` checks. A further trial changed the
partition's M6 straps and was laid out through the top's global route on
the sources of commit ``ec830ad``. None of the changes was committed.

2. Cause
========

Sign-off takes each partition's current at its centre, on its M6 supply
pins. Cutting one resistance at a time gave the top's drop at u_bank2 VDD
listed below, in mV.

=======  =====  =====  =====  =====  =====  =====  =====
As is    M6     M8     M9     M7     V8     V7     V6
=======  =====  =====  =====  =====  =====  =====  =====
11.38    1.70   5.32   7.93   8.63   10.49  10.93  11.12
=======  =====  =====  =====  =====  =====  =====  =====

The run along the M6 pins from the nearest M7 strap of a net to the centre
line dominates. At u_bank2 a VSS strap lies on that line and the nearest
VDD strap 1.7 um away, at u_bank3 the other way round.

3. Results
==========

===========================================  ===================  =====================================
Change                                       Worst instance       Cost
===========================================  ===================  =====================================
none (R13)                                   2.89%                10 gcell edges over after repair
M9 0.48 um at 48 pairs a pitch, V8 pitch     2.80% (sign-off)     41 nm M9 spacing, under the 120 nm
0.1 um                                                            of the design rule manual
M7 pair centred on each partition, M8 and    about 2.2% (grid     88 gcell edges over after repair
M9 at 2 um                                   stage)
partition M6 at 2.7 um pitch                 not solved           2,898 edges over at the top's global
                                                                  route, partition setup 45 to 19 ps
===========================================  ===================  =====================================

4. Open points
==============

No change reached 2.7% within the design rules and the routing of R13, so
the grid of R13 stands and R15 reads 2.96% against the 3% limit. A fix at
the cause is an M7 strap of each net over each partition's centre line, or
partition pins spread over the partition instead of a central node, each
with the top's routing over the partitions planned again.
