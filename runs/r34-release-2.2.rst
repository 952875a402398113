=============================================================
R31 to R34 Release 2.2, Five Faults at the Ports Mended
=============================================================

1. Change
=========

Release 2.2 folds release 2.1's ORDER_CTRL.FORCE_STRICT into the RTL and
mends four faults found at the ports of ``rob_top`` and one in the flow.
Both levels get a new netlist and layout. Each fault got a test in the
bench before its mend, and each test was seen to fail on release 2.1's RTL:

=====================================  ==========================================  ==================================================================
Fault                                  Test                                        Release 2.1
=====================================  ==========================================  ==================================================================
second completion delivered as the     ``second_completion``, ``second_random``   ``line for tag 255 before its completion was accepted``, then
line of the tag's next request         (seeds 1 and 2)                             ``tag 255 delivered with the data of a discarded completion``
register transfer at edge 2 of a       ``reset``, ``force_strict_reset``           ``write of INJECT with its address phase at edge 2 of the release
release dropped                                                                    completed at edge 3``
61.3 GB/s with strict and relaxed      ``workload`` (second window),               ``bench_line_gbps`` 61.7, ``mixed_rate`` 58.32, 61.55 and 63.28
requests mixed                         ``mixed_rate``                              GB/s at a quarter, half and three quarters relaxed
STATUS.bist_busy 0 for one cycle       ``bist_status``                             STATUS 0x00000001 at W+9, 0x00000009 in the second run
``make eco-checks`` exits 0 on misses  check case ``top-closure``                  exit 0 with eleven FAIL lines (ECO checks with no ECO layout)
=====================================  ==========================================  ==================================================================

The mends are in the commit messages of ``8b79bf0`` (register port),
``b095f66`` (stale mark from the link FIFOs to the bank, the new partition
input ``xbar_stale``), ``e1a12ac`` (one write per idle tag context SRAM) and
``8214873`` (targets that fail on their own misses). On the mended RTL the
bench passes 15 of 15 items, with ``bench_line_gbps`` 64.00, strict
latency 10 cycles, relaxed wait 3 grants, and ``mixed_rate`` at 64.00 GB/s
for each share. The top-closure case was run on run R31's build: it printed
both misses (bump sources, timing after 0 rounds) and exited 2.

2. Runs
=======

Run R31 (clean clone of ``cc9bdb2``, empty HOME, eight threads) laid out
both levels and closed the top's timing in one round (+12.3 ps setup, +9.2
ps hold), but ``make signoff`` failed three items:

- Sign-off's structure check of ``rob_top``: ``ahb_hwdata[31]`` unread. The
  synthesized RTL with ORDER_CTRL folded in reads no write data bit above
  24, as release 2.1's reference netlist did not, and the bit was not
  listed. It is now listed with the others (``9d7eca6``).
- The top's clock slew: 96.8 ps at SS on the input of the ``u_bank1``
  lockup latch buffer, 155 um from its BUFx8 feed, and 81.0 to 83.4 ps on
  three SRAM clock buffers behind one BUFx12, against 80 ps.
- IR at the bank instances: 3.04% at ``u_bank2`` VDD and ``u_bank3`` VSS.
  The partition alone dropped 3.87 mV, over its 3.8 mV share, at the mouth
  of a channel beside an SRAM halo, where the rails ran up to 4 um to the
  nearest M5 strap and a cluster of repair buffers drew current.

A trial partition with M5 straps at 2.7 um dropped 1.77 mV and routed with
no violations, and it is the partition of release 2.2 (``cade31c``). The
partition's new views moved the top's placement, and in run R32 and three
trial layouts the register port's read data flops were clocked 77 to 88 ps
ahead of the registers' mean, which left the address input paths 17 to 27
ps short after every timing round (R32 was stopped in its third round).
Trials with a 64 ps slew aim for the tree and with sizing of the tree's own
buffers made that worse (the aim applies to register pins only, and sizing
shifted the tree's balance) and were not kept. Release 2.2's clock tree
(``23ba911``, ``5851dca``) keeps the stock tree and changes only what hangs
on it: BUFx8 SRAM clock buffers on a BUFx16f feed, repeaters at most 70 um
apart on the lockup latch feeds, and two BUFx4 stages ahead of the read
data flops' clock pins.

Run R33 (clean clone of ``23ba911``, with three stages) closed the top at
+17.0 ps setup and +10.7 ps hold, and every own check passed (clock slew
78.9 ps at SS, IR 2.63% at the worst instance), but sign-off's port skew
check failed: the read data flops are port registers of ``ahb_hrdata`` and
stood 93.8 ps behind the port registers' mean at SS, against 50 ps. A stage
adds about 57 ps at SS, so run R34 has two.

Run R34 (clean clone of ``5851dca``, empty HOME, eight threads,
``SIGNOFF_FLAGS=--record``) closed the top in one timing round at +11.7 ps
setup and +8.1 ps hold, and every own check that reads the layout passed:
flat timing 18 of 18 (worst +12.1 ps setup, +8.0 ps hold), clock slew
76.1 ps at SS and 67.5 ps at TT on the top, 62.3 ps in the partition, 16
chains of 2,122 to 2,124 flops, SLVT 7.7% and 11.2%, and the reset check
on the RTL and the final netlist. Its sign-off run of ``rob_top`` was
killed by the kernel's out-of-memory handler, since the bank's and the
top's release runs and a CI run shared the machine with it, so the checks
that read that run failed for want of its report. The same ``make
signoff``, run again in the same clone with the same build (every layout
stage up to date, the sign-off runs and own checks redone), gave:

::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       8 of 10 items passed
            fail port_skew/func/SS/clk: 0.070391 ns (at most 0.05), u_regs.ahb_hrdata[25]$_DFF_P_/CLK at 0.7452, mean 0.6748; 32 of 3285 port registers over
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir_instances  worst 2.62% of 0.63 V at 1.25 times the power (limit 3%)
    signoff: failed:
    sign-off of rob_top

Every own check passed on both levels (``runs/r34/make-signoff.txt``).
The two delay stages leave the read data flops 70.4 ps behind the port
registers' mean at SS and 53.8 ps at TT, so each stage adds only about 24
ps there, not the 57 ps that run R33's figures suggested; with the mean
arrival that the input budget counts from 30 ps after the port registers'
mean, the window in which both the skew and the setup margin hold is
closed for this read path.

3. Before and After
===================

The table compares release 2.1 (runs R27 and R30) with release 2.2 (run
R34).

==========================================  ===================================  ===================================
Figure                                      Release 2.1 (R27, R30)               Release 2.2 (R34)
==========================================  ===================================  ===================================
rob_top setup, func SS (margin 10 ps)       +10.3 ps                             +11.7 ps
rob_top hold, FF (margin 5 ps)              +7.5 ps                              +8.1 ps
rob_bank setup and hold                     +38.8 ps, +8.4 ps                    +41.1 ps, +8.2 ps
port skew at the top (limit 50 ps)          within                               70.4 ps at SS (read data flops)
clock slew, own check (80 ps)               79.5 ps                              76.1 ps
IR, worst instance at 1.25 x peak (3%)      2.86%                                2.62%
IR, rob_bank alone (0.6%)                   0.44%                                0.25%
IR, rob_top (1.8%)                          1.62%                                1.64%
power at TT                                 201.48 mW                            203.8 mW
SLVT share, rob_bank and rob_top            7.3%, 9.8%                           7.7%, 11.2%
cells placed at the top                     62,050                               60,248
line rate, mixed over five domains          58.3 to 63.5 GB/s                    64.00 GB/s
strict latency                              10 cycles                            10 cycles
scan chains at the top                      2,120 to 2,122                       2,122 to 2,124
==========================================  ===================================  ===================================

4. Release Runs
===============

The release runs were made on R34's build from a clone in the working
folder, each with its own output folder and the lock compared
(``runs/r34/``):

::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The partition's run caught 29 of 30 mutants and 19 of 20 in control logic
(survivors 27 and 99, as in release 2.0) with 99.2% of lines and branches
by the bench alone. It was started once beside the other runs and stopped
to keep the machine out of memory, then run again alone.

The top's release run failed the port skew above and its record check,
which compared the top's figures with those recorded for release 2.0,
because the top's own sign-off run of R34 had not recorded release 2.2's
yet when it compared (only ``synth_cells`` was outside its tolerance,
37,788 against 35,173). Its coverage was 99.6% of lines and 99.1% of
branches by the bench alone, and 28 of 30 mutants (19 of 20 in control
logic) were caught; the survivors are 15 (reason in ``signoff/pending``)
and two in the tag context write buffer's new logic, 26 (bit 18 of the
word at position 3 stuck at 1) and 108 (the oldest-entry condition stuck
at 1). Both survived run R31's release run with the earlier bench too. The
bench now fails on each when it is applied by hand in the project's
simulator (``workload`` reads 58.82 GB/s for 108, and ``domains`` reads
wrong domains back for 26, on every seed tried), but sign-off's draw still
counts them as surviving; the cause of the difference was not found.

5. Not Done or Left Open
========================

- The top is not signed off: the port skew of the register port's read
  data flops (70.4 ps at SS, 53.8 ps at TT against 50 ps) comes from the
  delay stages that give the address paths their setup margin. One stage
  fewer leaves about +0.3 ps at routing on those paths in a trial layout.
  The register port needs a faster read path or a placement closer to its
  pins. No hand-off views, datasheet tables or IR maps were made for
  release 2.2.
- Mutants 26 and 108 as above.
- ``make check-cases`` was not run in full; the new case ran alone on run
  R31's build and failed its target (exit 2).
- The fault 3 mend rests on an argued bound, not a model; with domains
  drawn at random the line rate stays under 64 GB/s, which the Interface
  Specification, section 6.2, does not promise.
- An AHB-Lite address phase at edge 1 of a release is not held, and the
  integration rule is no transfer before edge 2. Whether a master that
  both resolves the release one edge early and sees ``rst_n`` 1.0 ns early
  can start at edge 1 was not settled.
