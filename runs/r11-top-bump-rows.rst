==================================================
R11 rob_top bump rows above the notch
==================================================

1. Run
======

The top of commit ``ee7268f`` was built from synthesis to GDS on the
partition of R08, and sign-off's grid, power, IR, slack, electrical and
clock checks were run on the routed layout before any ECO round
(``signoff run --only power,ir,grid,slack,electrical,clocks``).

2. Cause
========

The grid of ``49bcf6f`` read 2.15% of static drop on VDD against the top's
1.8%, at the top-left corner (13.4, 289.7 um). With the bump rows centred
on the die (first row at 20.53 um), the row that would have served the arm
above the notch had its pads overhanging the notch (at 220.53 um, under the
notch edge at 223.02 um) and was left out. The arm was fed by a single row
whose corner bump was VSS, and the nearest VDD bump was 53 um away.

3. Fix
======

The rows now start at 32.02 um, so that the row over the arm clears the
notch by 1 um and the arm holds one row of each net. The columns stay
centred. The M8 pairs follow the new row positions, and the sign-off
sources were rewritten from the floorplan (``scripts/bump_sources.py``).

==============================  ====================  ====================
Figure                          Rows centred (R10)    Rows above notch
==============================  ====================  ====================
Bumps (VDD, VSS)                45 (22, 23)           48 (24, 24)
Static drop VDD                 2.15%                 1.25%
Static drop VSS                 1.2%                  1.05%
Worst VDD point (um)            13.4, 289.7           13.4, 289.7
Worst VSS point (um)            n/a                   101.6, 224.6
==============================  ====================  ====================

The drop is read from sign-off's ``ir/VDD.log`` and ``ir/VSS.log``
(``Percentage drop``), at the power of the workload run scaled as the
top's configuration states. The grid and power checks passed.

4. Open points
==============

The run was made before the ECO rounds, so its setup check failed by
25.5 ps (``host_line_ready`` into an output queue clock gate enable, 114
endpoints). The drop at each partition instance, with the partition's own
drop added, is judged by ``make ir-instances`` on the release run.
