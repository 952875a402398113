.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration of the block
.. ---------------------------------------------------------------------------

===================================
Timpanogos-ROB Integration Notes
===================================

1 Block
=======

Timpanogos-ROB is delivered as one hard block, ``rob_top``, which contains
its four bank partitions and its 24 SRAMs. The processor has four host
bridges and places one block in each. The block has one clock, one
asynchronous reset and one supply pair, and it is built in the ASAP7 PDK for
1.0 GHz at SS, 0.63 V, 100 C.

2 Outline
=========

The block is an L, a rectangle with its lower-left corner cut away. The notch
is reserved for the link controller of the bridge, which abuts the two inner
edges of the notch. The block places no cells, wires or pins in the notch,
and its power grid does not extend over it. The sizes and coordinates are
derived in *Timpanogos-ROB Specification*, section 7.3, and the LEF of the
hand-off gives the final outline. The block is built and checked in R0. A
mirrored placement also mirrors the pin sides and moves the bumps relative
to the banks, so it needs the link controller mirrored with it and a new IR
check (section 7).

No chip signal may cross the block. M7 and the layers below carry the
wiring of the block, and M8 and M9 carry its power grid.

3 Pins
======

The pins are placed on the edges listed below. The positions and layers are
given by the LEF.

=================  ================================================  =====
Edge               Ports                                             Pins
=================  ================================================  =====
top (long edge)    ``host_issue_*``, ``host_line_*``, ``ahb_*``      696
notch top edge     ``link0_*`` (outer part), ``link1_*`` (inner)     302
notch right edge   ``link2_*`` (upper part), ``link3_*`` (lower)     302
bottom edge        ``clk``, ``rst_n``                                2
right edge         ``scan_en``, ``test_mode``, ``scan_in``,          4
                   ``scan_out``
=================  ================================================  =====

The host and register pins lie on the long edge opposite the notch, with the
host line pins above the bank cluster and the issue and register pins above
the top-left region. Each ``host_line_data`` bit stands above the same line
pin of ``u_bank1``, and the line's control pins stand above the channel
between ``u_bank0`` and ``u_bank1``. Each data port is registered inside the block next to
its pins, and no output depends on an input in the same cycle.

The port budgets count from the mean clock arrival at the port
registers of the block. They are 350 ps outside for the link ports, 500 ps for the host
ports and 550 ps for the register port. The block is timed with a BUFx4
driver on each input and loads of 4 fF on the link ports and 10 fF on the
host and register ports.

4 Link Controller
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

5 Clock and Reset
=================

``clk`` runs at 1.0 GHz in normal operation and at 100 MHz in scan shift.
There is no other clock and no clock crossing. The block balances its own
tree against the insertion delay of its partitions, and its Liberty view
gives the insertion delay seen at the ``clk`` pin.

The reset rule is the following:

- ``rst_n`` is asynchronous and active low, and may come from any source,
  because the block synchronizes it.
- ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
  at least 4 rising edges of ``clk``.
- The link controllers, the host side and the AHB-Lite master must be reset
  with the block. A reset of one of them alone is not supported.
- The AHB-Lite master must drive IDLE while ``rst_n`` is low. A transfer
  started in the first cycles after the release is held until the register
  logic is out of reset, and then completed.
- The first transfer on a link or the issue port can be accepted at the
  ninth rising edge at which ``rst_n`` is high.

The edges of assertion and release are given in *Timpanogos-ROB Interface
Specification*, section 8. With ``test_mode`` high the synchronizer output
is held high, so the internal reset stays released while the chains shift.

6 Scan
======

The block has one scan chain from ``scan_in`` to ``scan_out``, which runs
through ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3`` and then the
top's own registers. In shift mode ``scan_en`` and ``test_mode`` are both
high and ``clk`` runs at 100 MHz. In normal operation both are low. The
clock gates are open while ``scan_en`` is high. The two flops of the reset
synchronizer are not on the chain. The scan flop of the PDK has an inverting
output, so the chain length and whether the chain inverts are reported with
the hand-off views.

7 Supplies and Bumps
====================

The block has one supply, VDD, and its ground, VSS, with no power domain and
no power switch. The grid ends in M8 and M9 straps over the whole outline,
and the supply sources are package bumps on a 50 um array over the whole
outline, alternating VDD and VSS. The chip must place bumps over the block on
that array, at the offset given in *Timpanogos-ROB Specification*,
section 8.2. The IR drop of each bank instance depends on where the bumps
land, so another offset needs the IR check repeated.

The static IR drop is within 3% per rail at 1.25 times peak power, at every
bank instance, counted from the bumps. The drop in the package and the bumps
themselves is outside this budget. The split between the levels and the
planned peak power are given in *Timpanogos-ROB Specification*, section 8.

8 Hand-off Views
================

The Makefile builds the hand-off views from a clean checkout. They are listed
below.

========  =============================================================  ===========================
View      Content                                                        Use
========  =============================================================  ===========================
GDS       full layout, with the partitions and SRAMs merged              chip assembly, DRC, LVS
LEF       outline, pins and obstructions                                 chip floorplan and routing
Liberty   timing model at the slow and fast corners                      chip timing
netlist   gate-level Verilog, with ``rob_bank`` as a level of hierarchy   chip simulation, LVS
SPEF      parasitics of the block at each corner                         flat chip timing
SDC       constraints of the func and shift modes                        chip timing, port budgets
========  =============================================================  ===========================

The SRAM views of the PDK have typical timing only, so each arc of the
Liberty model that passes through an SRAM is an estimate. The
register sequences for bring-up (MBIST start, error counters, error
injection) are given in *Timpanogos-ROB Interface Specification*, section 7.
