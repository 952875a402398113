.. ---------------------------------------------------------------------------
.. integration.rst : datasheet of the block for chip integration
.. ---------------------------------------------------------------------------

===================================
Timpanogos-ROB Integration Notes
===================================

1 Block
=======

Timpanogos-ROB is delivered as one hard block, ``rob_top``, which contains
its four bank partitions (``u_bank0`` to ``u_bank3``, each a ``rob_bank``)
and its 24 SRAMs. The processor has four host bridges and places one block
in each. The block has one clock, one asynchronous reset and one supply
pair, and it is built in the ASAP7 PDK for 1.0 GHz at SS, 0.63 V, 100 C.
Every figure of this datasheet is from the run named at the end of
section 12.

The main figures are listed below.

=============================  ===========================================
Item                           Value
=============================  ===========================================
clock                          ``clk``, 1.0 GHz (100 MHz in scan shift)
supply                         VDD and VSS, 0.63 V at SS, no power domain
outline                        an L, 474.93 x 291.06 um with a notch cut away
signal pins                    on M4 and M5 (section 3)
supply pins                    VDD and VSS straps on M9
routing inside the block       M1 to M7, with M8 and M9 for the grid
SRAMs                          24, with typical timing views only
scan                           16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``
=============================  ===========================================

2 Outline
=========

The block is an L, a rectangle with its lower-left corner cut away. The notch
is reserved for the link controller of the bridge, which abuts the two inner
edges of the notch. The block places no cells, wires or pins in the notch,
and its power grid does not extend over it. The outline of the final layout
is listed below, with the origin at the lower-left corner of the rectangle.

.. datasheet outline

=======================  ==========  ===========  ==========
Part                     Width (um)  Height (um)  Area (um2)
=======================  ==========  ===========  ==========
rectangle                474.930     291.060      138,233
notch at the lower left  123.714     223.020      27,591
block (L)                                         110,642
=======================  ==========  ===========  ==========

The notch takes 20.0% of the rectangle.

.. end datasheet outline

The block is built and checked in R0. A mirrored placement also mirrors the
pin sides and moves the bumps relative to the banks, so it needs the link
controller mirrored with it and a new IR check (section 8). No chip signal
may cross the block.

3 Pins
======

The host and register pins lie on the long top edge, the link pins on the
two edges of the notch, the clock and reset on the bottom edge right of the
notch and the test pins on the right edge. Each ``host_line_data`` bit
stands above the same line pin of ``u_bank1``, and the line's control pins
stand above the channel between ``u_bank0`` and ``u_bank1``. The pins of the
final layout are listed below by edge, layer and port group. The positions
of single pins are given by the abstract LEF.

.. datasheet pins

===========  =====  ================  ====  ================
Edge         Layer  Ports             Pins  Span (um)
===========  =====  ================  ====  ================
top          M5     ``ahb_*``         106   x 2.3 to 67.7
top          M5     ``host_issue_*``  35    x 69.3 to 153.6
top          M5     ``host_line_*``   555   x 308.7 to 462.6
right        M4     ``scan_en``       1     y 127.6 to 127.6
right        M4     ``test_mode``     1     y 128.0 to 128.0
right        M4     ``scan_in``       16    y 128.3 to 277.4
right        M4     ``scan_out``      16    y 128.7 to 277.7
bottom       M5     ``clk``           1     x 139.3 to 139.3
bottom       M5     ``rst_n``         1     x 140.3 to 140.3
notch top    M5     ``link0_*``       151   x 2.2 to 61.6
notch top    M5     ``link1_*``       151   x 62.1 to 121.5
notch right  M4     ``link3_*``       151   y 2.4 to 111.1
notch right  M4     ``link2_*``       151   y 111.9 to 220.7
===========  =====  ================  ====  ================

1336 pins in all.

.. end datasheet pins

Each data port is registered inside the block next to its pins, and no
output depends on an input in the same cycle. The scan outputs are driven by
the last flop of their chains, each the flop of its segment nearest the pin
(section 9.1). The ports and their meaning
are given in *Timpanogos-ROB Interface Specification*, section 2.

4 Port Budgets
==============

The port budgets count from the mean clock arrival at the port registers of
the block (section 6), and give the part of the cycle used outside the
block. The block was timed with the drivers and loads listed below, in both
modes.

=========================  ===========================  ============  ===========
Ports                      Outside budget               Input driver  Output load
=========================  ===========================  ============  ===========
``link*``                  350 ps                       BUFx4         4 fF
``host_*``                 500 ps                       BUFx4         10 fF
``ahb_*``                  550 ps                       BUFx4         10 fF
``scan_*``, ``test_mode``  half the period of the mode  BUFx4         4 fF
``rst_n``                  asynchronous, see below      BUFx4         none
=========================  ===========================  ============  ===========

The period is 1.0 ns in the func mode and 10 ns in the shift mode. ``rst_n``
has no budget: its wire to the synchronizer is bounded to 1.0 ns from the
pin, and it has no hold or removal check. The drivers are the PDK's RVT
BUFx4.

The minimum input and output delays are zero. The block holds its input
registers against an input that changes right at the clock edge, and the
chip times hold at its own registers with the model's clock-to-output
figures. The clock uncertainty is 30 ps for setup and 8 ps for hold, and
cells and nets are derated by 5% early and late (10% for the tag context
SRAMs). A driver weaker than BUFx4 or a load above the one listed takes
time from the chip's side of the budget.

5 Link Controller
=================

The link controller abuts the notch edges with its pins facing those of the
block, link 0 and link 1 on the top edge of the notch and link 2 and link 3
on its right edge. Each link crosses the abutment with 151 signals and no
buffer between the two blocks. The controller must launch and capture these
signals in registers near its edge, within its part of the 350 ps budget,
and must be clocked from the same clock tree with the same mean arrival.

The credit rule is the following:

- The controller holds 4 credits per link when it leaves reset, which is the
  depth of the receive FIFO of the block. The block sends no initial credits.
- It spends one credit per beat and gets one back in each cycle in which
  ``linkK_credit`` is high.
- The valid/ready handshake decides whether a beat is taken. A beat sent
  without a credit waits with ready low and is counted as a credit error.
- A completion is four consecutive beats on one link. After a reset the
  controller starts a new completion.
- A completion may be sent only for a tag that was issued and whose line has
  not been delivered, because the block cannot tell a late completion from
  one for a reissued tag.

The full rules are given in *Timpanogos-ROB Interface Specification*,
section 4.

6 Clock
=======

``clk`` runs at 1.0 GHz in normal operation and at 100 MHz in scan shift.
There is no other clock and no clock crossing. The block builds its own
tree from the ``clk`` pin and balances it against the insertion delay of its
partitions. The mean clock arrival at the registers, counted from the
``clk`` pin, is listed below for each corner. The partition's own arrival
from its clock pin is part of the figure of ``rob_top``.

.. datasheet clock-arrival

======  =====================  ==============================
Corner  rob_top from clk (ps)  rob_bank from its clk pin (ps)
======  =====================  ==============================
SS      791.5                  281.2
TT      571.4                  209.1
FF      447.4                  168.2
======  =====================  ==============================

.. end datasheet clock-arrival

The skew and clock transition figures of both levels are listed below.

.. datasheet clock-skew

=====================================  ============  =============
Figure                                 rob_top (ps)  rob_bank (ps)
=====================================  ============  =============
skew at the registers                  147.6         39.7
skew at the port registers             43.6          21.6
clock transition at the registers, TT  40.8          43.5
=====================================  ============  =============

.. end datasheet clock-skew

The chip's tree must drive ``clk`` so that the mean arrival at the block's
port registers equals the arrival at the link controller's and the host
bridge's registers that face them, within the clock uncertainty above. The
chip tree therefore reaches ``clk`` earlier than those registers by the
block's mean arrival of the corner, listed above, and the Liberty models
carry that delay in their arcs. The clock pin takes a transition of up to
80 ps, the limit that the block's tree keeps at every corner.

7 Reset
=======

The reset rules are the following:

- ``rst_n`` is asynchronous and active low, and may come from any source,
  because the block synchronizes it with two flops.
- ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
  at least 4 rising edges of ``clk``, so that the top logic (reset at the
  second edge) and the banks (reset at the fourth) are both reset.
- The link controllers, the host side and the AHB-Lite master must be reset
  with the block. A reset of one of them alone is not supported, because the
  credit count and the open requests cannot survive it.
- The AHB-Lite master must drive IDLE while ``rst_n`` is low, and must
  start no transfer before the second rising edge at which ``rst_n`` is
  sampled high. A master reset through its own synchronizer needs three or
  more stages for this, because the block's synchronizer can take the rise
  of ``rst_n`` up to one period later than the master's, and the two can
  resolve it a further edge apart. A transfer that meets the register logic still
  in reset is held with ``ahb_hreadyout`` low and performed once the logic
  leaves reset. An address phase at the first edge is not held: a write in
  it has no effect and its read data is undefined.
- Each ready output is high from the eighth rising edge at which ``rst_n``
  is high when its own conditions hold, so the first handshake on a link or
  the issue port can be at that edge.

The edges of assertion and release are given in *Timpanogos-ROB Interface
Specification*, section 8. With ``test_mode`` high the synchronizer output
is held high, so the internal reset stays released while the chain shifts.

8 Power
=======

8.1 Supply Pins and Bumps
-------------------------

The block has one supply, VDD, and its ground, VSS, with no power domain and
no power switch. Its grid ends in M8 and M9 straps over the whole outline,
and the M9 straps are the supply pins of the abstract, as listed below.

.. datasheet supply-pins

===  =====  ======  ==========  ==========  ============
Net  Layer  Straps  Width (um)  Pitch (um)  y span (um)
===  =====  ======  ==========  ==========  ============
VDD  M9     76      1.800       6.25        4.6 to 287.6
VSS  M9     75      1.800       6.25        7.7 to 290.7
===  =====  ======  ==========  ==========  ============

.. end datasheet supply-pins

The supply sources are package bumps on a 50 um array over the block,
alternating VDD and VSS, with a 16 um pad each. The bumps that the block was
signed off with are listed below. The chip must place its bumps at these
centres, or repeat the IR check of the block with its own.

.. datasheet bumps

==========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
Row y (um)  12.5  62.5  112.5  162.5  212.5  262.5  312.5  362.5  412.5  462.5
==========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====
282.0       VSS   VDD   VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
232.0       VDD   VSS   VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
182.0                          VDD    VSS    VDD    VSS    VDD    VSS    VDD
132.0                          VSS    VDD    VSS    VDD    VSS    VDD    VSS
82.0                           VDD    VSS    VDD    VSS    VDD    VSS    VDD
32.0                           VSS    VDD    VSS    VDD    VSS    VDD    VSS
==========  ====  ====  =====  =====  =====  =====  =====  =====  =====  =====

48 bumps (24 VDD, 24 VSS) by pad centre in um. Sign-off feeds each at 9/12/15 points on the M9 straps of its net under the 16 um pad.

.. end datasheet bumps

8.2 Power and Current
---------------------

The power at peak is that of the sustained workload, with every link and
the host port at full rate, from the power analysis of the final layout at
the typical corner. The power and the current of each rail are listed
below, with the 1.25 times margin that the IR limit is judged at.

.. datasheet power

======================  ==========  ================  ============  =================  ==============  ========
Level                   Power (mW)  Hard macros (mW)  Leakage (mW)  Rail current (mA)  At 1.25 x (mA)  Own drop
======================  ==========  ================  ============  =================  ==============  ========
rob_top, whole block    204.3       175.1             0.60          292                365             1.64%
rob_bank, one instance  39.4        32.8              0.69          56                 70              0.25%
======================  ==========  ================  ============  =================  ==============  ========

Sign-off analyses power and drop at the typical corner, so the currents are at 0.70 V. The hard macros are the partitions and the tag context SRAMs at the top, and the SRAMs in a partition. The own drop is each level's drop at peak from its own supply points.

.. end datasheet power

The SRAM power is taken from the configuration at one access per cycle
(4.0, 2.5 and 1.5 mW for the three SRAM types), since the SRAM views carry
no power data. The power figures rest on it and are estimates.

8.3 IR Drop at Each Instance
----------------------------

The static IR limit is 3% of 0.63 V per rail at 1.25 times peak power, at
every bank instance, counted from the bumps. The drop at each instance is
listed below. The drop in the package and in the bumps is outside this
budget.

.. datasheet drop

========  ============  ============  =========  ============  =========
Instance  Origin (um)   VDD top (mV)  VDD x1.25  VSS top (mV)  VSS x1.25
========  ============  ============  =========  ============  =========
u_bank0   154.8, 136.5  10.64         2.46%      7.72          1.88%
u_bank1   320.3, 136.5  6.67          1.67%      10.53         2.44%
u_bank2   154.8, 1.1    11.45         2.62%      8.48          2.03%
u_bank3   320.3, 1.1    7.43          1.83%      11.45         2.62%
========  ============  ============  =========  ============  =========

Each figure adds the partition's own worst drop of 1.77 mV to the top's drop at the instance, takes 1.25 times the sum, and gives it as a share of 0.63 V.

.. end datasheet drop

The maps of the two worst rails are shown below. Each adds the partition's
own map of that rail to the top's drop at the instance, taken where
sign-off feeds the partition's current, at its centre, both at 1.25 times
the power. The colors run from dark blue (no drop) through green to red
at the 3% limit.

=================  =================
|u_bank2 VDD|      |u_bank3 VSS|
=================  =================

.. |u_bank2 VDD| image:: images/instances/u_bank2_ir_VDD.png
.. |u_bank3 VSS| image:: images/instances/u_bank3_ir_VSS.png

The maps of all eight instance rails are in ``doc/images/instances``, and
those of both levels alone in ``doc/images``.

9 Scan and MBIST
================

9.1 Scan
--------

The block has 16 scan chains, shifted at once. Chain k enters at
``scan_in[k]``, runs through chain k mod 4 of bank k/4, passes the lockup
latch ``scan_lockup_k`` and a segment of the top's own flops, and leaves at
``scan_out[k]``. The test signals are listed below.

=================  =========================================================
Item               Value
=================  =========================================================
ports              ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
shift              ``scan_en`` and ``test_mode`` high, ``clk`` at 100 MHz
capture            ``scan_en`` low, ``test_mode`` high
normal operation   ``scan_en`` and ``test_mode`` low
=================  =========================================================

The chains of the final netlist are listed below, as traced and shifted by
the scan shift check of the release run. Every chain inverts at each scan
flop, since the scan flops have only an inverted output, so its polarity
follows from its length and the buffers on it.

.. datasheet scan-chains

=====  ===============  ================  =========================================  ==========  =====  =========  ======  =============
Chain  Input            Output            Bank chain                                 Bank flops  Latch  Top flops  Length  Polarity
=====  ===============  ================  =========================================  ==========  =====  =========  ======  =============
0      ``scan_in[0]``   ``scan_out[0]``   u_bank0 ``scan_in[0]`` to ``scan_out[0]``  1526        1      597        2,123   inverting
1      ``scan_in[1]``   ``scan_out[1]``   u_bank0 ``scan_in[1]`` to ``scan_out[1]``  1527        1      597        2,124   not inverting
2      ``scan_in[2]``   ``scan_out[2]``   u_bank0 ``scan_in[2]`` to ``scan_out[2]``  1527        1      597        2,124   not inverting
3      ``scan_in[3]``   ``scan_out[3]``   u_bank0 ``scan_in[3]`` to ``scan_out[3]``  1527        1      597        2,124   not inverting
4      ``scan_in[4]``   ``scan_out[4]``   u_bank1 ``scan_in[0]`` to ``scan_out[0]``  1526        1      597        2,123   inverting
5      ``scan_in[5]``   ``scan_out[5]``   u_bank1 ``scan_in[1]`` to ``scan_out[1]``  1527        1      597        2,124   not inverting
6      ``scan_in[6]``   ``scan_out[6]``   u_bank1 ``scan_in[2]`` to ``scan_out[2]``  1527        1      597        2,124   not inverting
7      ``scan_in[7]``   ``scan_out[7]``   u_bank1 ``scan_in[3]`` to ``scan_out[3]``  1527        1      597        2,124   not inverting
8      ``scan_in[8]``   ``scan_out[8]``   u_bank2 ``scan_in[0]`` to ``scan_out[0]``  1526        1      596        2,122   not inverting
9      ``scan_in[9]``   ``scan_out[9]``   u_bank2 ``scan_in[1]`` to ``scan_out[1]``  1527        1      597        2,124   not inverting
10     ``scan_in[10]``  ``scan_out[10]``  u_bank2 ``scan_in[2]`` to ``scan_out[2]``  1527        1      596        2,123   inverting
11     ``scan_in[11]``  ``scan_out[11]``  u_bank2 ``scan_in[3]`` to ``scan_out[3]``  1527        1      597        2,124   not inverting
12     ``scan_in[12]``  ``scan_out[12]``  u_bank3 ``scan_in[0]`` to ``scan_out[0]``  1526        1      596        2,122   not inverting
13     ``scan_in[13]``  ``scan_out[13]``  u_bank3 ``scan_in[1]`` to ``scan_out[1]``  1527        1      597        2,124   not inverting
14     ``scan_in[14]``  ``scan_out[14]``  u_bank3 ``scan_in[2]`` to ``scan_out[2]``  1527        1      597        2,124   not inverting
15     ``scan_in[15]``  ``scan_out[15]``  u_bank3 ``scan_in[3]`` to ``scan_out[3]``  1527        1      597        2,124   not inverting
=====  ===============  ================  =========================================  ==========  =====  =========  ======  =============

The longest chain takes 2,124 shift cycles a load, 21.2 us at 100 MHz.

.. end datasheet scan-chains

Each lockup latch stands within 5 um of its bank's ``scan_out`` pin, is
clocked by the top's clock tree and is open while ``clk`` is high, so a bank
bit launched at one rising edge reaches the top segment's first flop at the
next, for any skew between the bank and top trees below half the shift
period. No latch drives a port. Every ``scan_out`` is driven by the last
flop of its top segment, the segment's flop nearest the pin, and every
``scan_in`` is read by the first flop of its bank chain.

The clock gates are open while ``scan_en`` is high. The two flops of the
reset synchronizer, the reset distribution flops and the spare flops
(section 9.3) are not on any chain, so that shifting never resets the
logic. ``scan_en`` may change only within the input budget of section 4,
half the shift period before the edge.

ORDER_CTRL.FORCE_STRICT (*Timpanogos-ROB Interface Specification*,
section 7.3) is a scan flop on a chain like the other registers. It is held
at 0 while ``test_mode`` is high, so in capture it reads 0 and the class
gates pass ``host_issue_relaxed``.

9.2 MBIST
---------

Every SRAM has MBIST, started over AHB-Lite. A write of 1 to ``BIST_CTRL[0]``
closes the issue and link ports and, if the block is idle eight cycles
later, starts March C- on all 24 SRAMs. The test ends within 3,000 cycles
of the write. ``STATUS.bist_done`` is then set and ``BIST_RESULT`` holds one
bit per failing SRAM. A start while tags are in use is refused with
``STATUS.bist_refused``. The SRAM contents after a test are not specified.
The register fields are given in *Timpanogos-ROB Interface Specification*,
section 7.5.

9.3 Spare Cells
---------------

Both levels hold groups of spare cells for metal-only changes, named
``spare_N_*``. Each group holds two NAND2x1, two NOR2x1, two INVx2, one
AOI22x1, one OAI22x1, one BUFx4 and one DFFHQNx1, all LVT, with every input
and the flop's clock on the group's TIELOx1 and every output open. The
groups stand on a grid, placed and fixed before the logic, with a pitch of
25 um in each bank and 30 um over the top's rows and channels, and the top
adds a group wherever a row lies more than 21.5 um from every grid group.
Their count
and the distance from the design's cells to the nearest group are listed
below.

.. datasheet spares

========  =====  ======  ===========  ============  ===========  ===========  ========  ==========
Level     Pitch  Groups  Spare cells  Design cells  Spare share  Median (um)  99% (um)  Worst (um)
========  =====  ======  ===========  ============  ===========  ===========  ========  ==========
rob_bank  25 um  25      275          27,929        1.0%         8.9          16.4      19.0
rob_top   30 um  72      792          59,732        1.3%         10.2         18.5      21.0
========  =====  ======  ===========  ============  ===========  ===========  ========  ==========

The counts are of each level's own layout, so the block holds the top's groups and four times the bank's. The distances are from each cell of the design to the centre of its nearest group.

.. end datasheet spares

The map of the top's groups is ``doc/images/rob_top_spares.png``, and that
of a bank ``doc/images/rob_bank_spares.png``.

No spare cell is in use at either level.

10 Hand-off Views
=================

``make handoff`` builds the views listed below under ``build/handoff`` from
a clean checkout, after ``make signoff`` has built the final layout of both
levels. It also holds the abstract to the final layout and the Liberty
models to the netlist's ports, and compares each model with flat timing
of the top at its corner.

========  ===========================================================  ===========================
View      Content                                                      Use
========  ===========================================================  ===========================
GDS       ``rob_top`` merged with its partitions and the PDK's cells   chip assembly, DRC, LVS
LEF       L outline, pins, blockages and the M9 supply pins            chip floorplan and routing
Liberty   timing model at SS, TT and FF, functional mode               chip timing
netlist   ``rob_top.v`` and ``rob_bank.v``, final                      chip simulation, LVS
SPEF      parasitics of each level at each corner                      flat chip timing
SDC       constraints of the func and shift modes, resolved            chip timing, port budgets
========  ===========================================================  ===========================

Each Liberty model is written in a session that loads only its own corner,
from the constraints without port drivers. The partition's views that the
model takes in are timed on the parasitics that OpenRCX extracts from the
partition's final layout, as sign-off's and the flat timing's are. Its input setup and hold arcs
carry the block's derates, and its clock-to-output arcs do not, so the chip
must apply its own 5% cell delay derates (``set_timing_derate
-cell_delay``) to the model's cell as to any other cell, and no check
derate. The layout tool's model writer leaves the full adder's
output-to-output arc (CON to SN) out of an input's setup arc, so each input
arc of the model but ``rst_n``'s is then shifted as a whole until its entry
at zero transitions equals the top's own timing, from the same layout,
libraries and parasitics. The shifts are listed beside each model
(``model_calibration_SS.txt`` and its TT and FF twins); the largest in run
R25 was at ``link2_valid``, whose paths run through two full adders. Each
model is compared with flat timing of both netlists at the
same ports and corner, each figure counted from the clock edge at ``clk``.
The worst difference (model less flat, over every port but ``rst_n``) of
three readings at each corner is listed below. The hand-off check holds the
last reading of each corner to 5 ps.

.. datasheet model

======  ====================================================================  ====================  ============================
Corner  Comparison                                                            Inputs, worst (ps)    Outputs, worst (ps)
======  ====================================================================  ====================  ============================
SS      model's tables against flat timing with derates                       +1.57 (scan_in[12])   -58.92 (link0_ready)
SS      model's tables against flat timing without derates                    +60.55 (link0_valid)  -1.23 (host_line_host_id[5])
SS      model in static timing with derates against flat timing with derates  +1.57 (scan_in[12])   -1.17 (host_line_host_id[5])
TT      model's tables against flat timing with derates                       +1.39 (scan_in[12])   -41.74 (scan_out[15])
TT      model's tables against flat timing without derates                    +43.64 (link0_valid)  +1.07 (host_line_data[137])
TT      model in static timing with derates against flat timing with derates  +1.39 (scan_in[12])   +1.12 (host_line_data[137])
FF      model's tables against flat timing with derates                       +1.38 (scan_in[4])    -32.83 (scan_out[15])
FF      model's tables against flat timing without derates                    +34.14 (link0_valid)  +1.08 (host_line_data[241])
FF      model in static timing with derates against flat timing with derates  +1.38 (scan_in[4])    +1.13 (host_line_data[241])
======  ====================================================================  ====================  ============================

.. end datasheet model

The model holds ``rst_n`` as the recovery check of the reset synchronizer,
a setup arc against ``clk`` less the clock's insertion delay to the
synchronizer, while the block bounds the ``rst_n`` wire to 1.0 ns with no
clock latency. The chip must bound its own reset wire up to the pin.

The resolved SDC names, for each port budget, the clock pin of the register
nearest the mean clock arrival at SS as its reference pin, so it needs
``rob_top.v``. At TT and FF another register lies nearest the mean. The
clock arrival at the SS pin less that at the corner's own pin is listed
below, for the late and early arrivals, and is the error in every port
budget that the resolved SDC carries at that corner.

.. datasheet reference

=====  ======  =========  ==========
Mode   Corner  Late (ps)  Early (ps)
=====  ======  =========  ==========
func   SS      +0.00      +0.00
func   TT      -4.58      -2.91
func   FF      -7.01      -5.16
shift  SS      +0.00      +0.00
shift  TT      -4.58      -2.91
shift  FF      -7.01      -5.16
=====  ======  =========  ==========

.. end datasheet reference

11 Known Limits
===============

The limits of the views and of the sign-off are listed below.

- The SRAM views of the PDK have typical timing only. Every figure that
  rests on an SRAM's timing is an estimate, and the models' arcs through the
  tag context SRAMs with it. The SRAMs are derated by 10% to allow for it.
- The SRAMs are empty abstract cells in the GDS, since the PDK ships no
  layout for them, and the chip's DRC and LVS see them as black boxes.
- The SRAM power is a configured figure, so the power, the currents and the
  IR drop are estimates.
- The resolved SDC picks its reference pin at SS only, which shifts the
  port budgets at TT and FF by up to 7.0 ps (section 10).
- The wait of a relaxed line is bounded from the edge at which the line is
  written in its bank, by 255 grants of its bank's other relaxed lines and
  5,119 grants in all (*Timpanogos-ROB Specification*, section 12.3). The wait of the write itself behind
  retire reads of the bank, and the wait of a completion for a slot credit
  or the crossbar, have no bound of their own.
- An AHB-Lite address phase at the first edge of a release is not held and
  has no effect (*Timpanogos-ROB Interface Specification*, section 8.3), so
  the master must start no transfer before the second edge (section 7).

12 Release
==========

Release 2.2 is commit ``804f70d`` (run R39), a new netlist and layout of
both levels with the outline, supply straps above M6, bumps, clock, reset
rules and port budgets of release 2.0, so the hand-off views are all new.
It holds ORDER_CTRL.FORCE_STRICT of release 2.1 in the RTL and mends four
faults at the ports: a second completion taken as the line of its tag's
next request, a register transfer at edge 2 of a release dropped, the line
rate with strict and relaxed requests mixed, and a one-cycle gap in
STATUS.bist_busy at an MBIST start (*Timpanogos-ROB Interface
Specification*, sections 6.2, 7.3, 8.3 and 9.1). The top's ports are
unchanged, and ``rob_bank`` gains the input ``xbar_stale``. The register
port drives ``ahb_hrdata`` from its registers in the data phase, and its
port registers are clocked from ordinary leaves of the top's tree.

Release 2.1 is commit ``62eb9b9`` (run R27), a metal-only ECO of release
2.0's top. Release 2.0 is commit ``975c566`` (run R25), release 1.1 commit
``6df585c`` (run R22) and release 1.0 commit ``a64559f`` (run R18). Each is
rebuilt by ``make signoff`` from a clean clone of its own commit.

.. datasheet source

The figures of these notes are from run R39, commit ``804f70d``.

.. end datasheet source
