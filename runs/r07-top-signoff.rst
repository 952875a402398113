====================================
R07 First full sign-off of rob_top
====================================

1. Run
======

The routed top of R06, closed by three ECO rounds, went through one whole
sign-off run with four cores (about 56 minutes, of which DRC took the
most). A quick rebuild of the top on the changed synchronizer followed,
checked with sign-off's structure, crossing and timing groups only.

2. Results
==========

The verdict was ``SIGNOFF FAIL rob_top: 24 passed; failed: structure,
crossings, power, ir, levels, record``. The results by group are listed
below.

==========  ======  =========================================================
Check       Status  Report line or figure
==========  ======  =========================================================
bench       pass    15 of 15 items
coverage    pass    lines 99.8%, branches 99.1%
mutants     pass    28 of 30 caught, control 18 of 20
gatesim     pass    24 of 24 items
equiv, rtl  pass    9,525 of 9,525 registers proved
slack       pass    setup +0.4 ps, hold +11.2 ps
drc, lvs    pass    0 opens and 0 shorts over 61,137 nets
structure   fail    ahb_hresp constant, 38 unread register port inputs, and
                    scan_out read as a net with two drivers
crossings   fail    rst_n to u_regs.pending: stage 1 of 2 must feed one
                    flip-flop of its own clock and nothing else
power, ir   error   power.macro_mw: fakeram_256x128 must be a macro of the
                    layout
levels      fail    rob_bank's run says PASS, but rtl/rob_reset_sync.sv
                    changed since
==========  ======  =========================================================

3. Causes and fixes
===================

The synchronizer's test_mode bypass multiplexer was mapped to an OA222 with
a consensus term, through which rst_n reached the register port's
address-phase flops even with test_mode held low. The synchronizer output
is now ``second_n || test_mode``, which keeps rst_n out of the data path in
every mode. The rebuilt top passed crossings and structure.

After the top chain was stitched to scan_out, the net left with the port's
name was read as a second driver of the port; the stitching now renames it.
The unused register port inputs and the tied HRESP are listed with their
reasons. The SRAM power entries of the banks were removed from the top's
configuration, since each partition's run counts its own.

The rebuild on the new synchronizer missed setup by 73.8 ps on 55 endpoints
(ahb_hwdata[2] to the read data register) before any ECO round, and
test_mode, now a live net into the four banks, reached them with 1.6 ns of
slew. Freeing test_mode from case analysis during repair left the same
figures, so the port net still needs its own buffer tree. Both stand in
``signoff/pending``, with the channel width and the two own checks that wait
on a passing top.
