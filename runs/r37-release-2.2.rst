==============================================================
R35 to R37 Release 2.2, Register Port Read Path and Sign-off
==============================================================

1. Change
=========

Run R34 built release 2.2 from a clean clone of ``5851dca`` and signed off
the partition, but sign-off's port skew check failed at the top: the 32
read data flops of the register port stood 70.4 ps behind the port
registers' mean at SS (53.8 ps at TT) against 50 ps. They were clocked
through two buffer stages, because their inputs were the AHB-Lite address,
write data and ``ahb_hready``, which passed a decode, an AND-OR tree formed
for two addresses and three views of the write data, and two multiplexers
inside the 450 ps that the 550 ps input budget leaves. In R34's routed
layout the worst such path held 108 ps of hold pads on the shared decode
nets, with 232 ps of logic and buffers beside them.

The register port now registers only the address phase (``3fbdcf4``). The
address is decoded into one select flop for each readable word beside
``pending_addr``, and the status inputs that STATUS and BIST_RESULT show
are registered at every edge, so in the data phase ``ahb_hrdata`` is the
AND-OR of registers under the select flops. A read returns the same values
as before (those the registers take at the end of its address phase, a
write completing at that edge included), the next values lose their three
views, and the bus inputs reach only registers. The delay stages are gone
from the top's clock tree (``6127bc0``). Bits 26, 27 and 29 of the read
data, which no register sets, are now tied low, and sign-off's structure
check lists them as allowed constant outputs with that reason
(``8aa8c03``).

The old and new modules were run side by side in the simulator with every
output compared in every cycle: 400,000 random cycles with resets on each
of seeds 1, 3, 4, 5 and 11 gave no difference, and two hand-made faults in
the new status word (the start pulse dropped from ``bist_busy``, in the
word and in its register) differed in 51 and 47 cycles. That bench is a
one-off and is not kept. On the RTL, sign-off's bench check passed 15 of
15 items (``reset``, ``regs``, ``mbist`` and ``bist_status`` among them),
and the four-state reset check passed, with its ORDER_CTRL case patch moved
to the new code and still failing the check.

2. Runs
=======

Run R35 (clean clone of ``8aa8c03``, empty HOME, eight threads) closed the
top after one timing round at +13.8 ps setup and +9.6 ps hold and gave
``SIGNOFF PASS rob_bank: 28 passed`` and ``SIGNOFF PASS rob_top: 29
passed``; its first attempt, on ``6127bc0``, was stopped when the top's
structure check listed ``ahb_hrdata[26]``, ``[27]`` and ``[29]`` as
constant outputs. The port skew was 22.2 ps at SS (worst
``u_host_out.g_head[0].stored[39]``, 3,296 port registers, none over).
Every own check passed but the spare map at the top: a repair buffer at the
right edge of the column beside the partitions stood 22.2 um from the
nearest group, against 22 um. The 30 um grid puts the column's groups in
its left third. Row sites more than 21.5 um from every group now get a
group of their own (``701f816``), which added 10 groups, 8 of them along
the column's right edge, and the partition's layout stayed equal.

Run R36 (clean clone of ``701f816``) closed the top at +11.6 ps and +9.4
ps and signed off both levels, and the partition's release run passed
(``SIGNOFF PASS rob_bank: 29 passed``), but the own clock slew check
failed at the top: the new placement led the tree to put a level-3 buffer
in the channel between ``u_bank0`` and ``u_bank1``, driving two buffers
above and below ``u_bank1``, whose far input read 113.9 ps at SS against
80 ps. The repair of clock nets after the tree now buffers every clock
wire longer than 70 um (``4315f36``); a trial layout read 51.7 ps at TT.

Run R37 (clean clone of ``4315f36``, empty HOME, eight threads,
``SIGNOFF_FLAGS=--record``) closed the top after one timing round at
+10.7 ps setup and +9.3 ps hold, and ``make signoff`` ended with
``signoff: every step passed``:

::

    PASS  margins  rob_top setup func SS: +10.7 ps (at least +10.0), 16 lockup latch ends borrowing left out
    PASS  margins  rob_top hold func FF: +9.3 ps (at least +5.0)
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  spare_map  72 groups, every cell within 21.0 um of one
    PASS  clock_slew  rob_top func SS: worst 75.6 ps at clkbuf_leaf_39_clk/A (buffer), limit 80.0 ps, 10851 pins
    PASS  ir_instances  worst 2.62% of 0.63 V at 1.25 times the power (limit 3%)
    signoff: every step passed

Sign-off's port skew is 43.6 ps at SS (worst ``u_host_out.read_ptr[0]``,
44 ps ahead of the mean of 3,297 port registers) and 30.7 ps at TT. Every
own check passed: flat timing 18 of 18 (worst +10.6 ps setup and +8.2 ps
hold), 16 top chains of 2,122 to 2,124 flops, the reset check on the RTL
and the final netlist, SLVT 7.7% and 7.5%, and utilization
(``runs/r37/make-signoff.txt``).

The first timing round of each run failed sign-off's electrical check on
four nets over the 320 ps slew limit at SS (``load_slew6508/A`` 354.6 ps
in R37); one repair round mended them and kept the margins.

3. Release Runs and Hand-off
============================

The release runs were made on R37's build from a clone in the working
folder, each with its own output folder and the lock compared, after the
make signoff run had recorded both levels' figures (``runs/r37/``):

::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition caught 29 of 30 mutants and 19 of 20 in control logic
(survivors 27 and 99, as before) with 99.2% of lines and branches by the
bench alone. The top caught 28 of 30 and 18 of 20, with 99.6% of lines and
99.1% of branches. Its survivors are 15 (reason in ``signoff/pending``),
26 and 107 in the tag context write buffer, and 111 in the tag context's
MBIST element counter (``u_tagctx.u_mbist.element[2]`` stuck at 1 in
``element + 3'd1``). The draw differs from R34's, since the register port's
code changed. No test was written for 111 in this run.

``make -k handoff`` built every view (GDS, abstract, the three Liberty
models, both netlists, SPEF, both SDCs), and the view check and the
reference pin reports passed, but the comparison of each model with flat
timing failed at every corner (``runs/r37/handoff.txt``):

::

    scan_in[12] setup: model in static timing +10.01 ps from flat timing, more than 5 ps
    scan_in[12] hold: model in static timing -8.04 ps from flat timing, more than 5 ps
    FAIL  handoff_compare: 7749 figures compared, 8 faults

The four inputs are those that enter chain 0 of a partition. Inside the
partition, ``scan_in[0]`` drives two INVx1 that the partition's repair put
on the pin, each with about 100 ps of slew, before a hold buffer and the
first flop, so the arc is sensitive to the transition at the pin, and the
partition's model and its netlist disagree by that much. Release 2.1's
models read +4.19 ps at ``scan_in[4]`` on the same comparison (R27). The
figure tables of the integration notes need a passing comparison and were
not regenerated; they stay R27's, and the notes say so.

``make check-cases`` was started on R37's build. Its cases run one after
another, and the build of the bench with release 1.0's picker spent about
50 minutes in the compiler on one 23.5 MB file, so the cases after the
release 1.0 picker were also run side by side: the two assertion cases
each by its own script, and the rest by a copy of the target's recipe
without its first seven cases, outside the tree. Every case that ran
failed on its bad input as it should, and both good scan netlists passed:

- the reset check with an unknown host line valid (20 unknown control
  outputs) and with FORCE_STRICT's clear removed (ORDER_CTRL unknown in 5
  of 5 reads);
- the bench with a toggling fill pointer, and the relaxed wait bound on
  release 1.0's picker in both simulators (518 lines against 517);
- the scan shift cases, the floorplan cases, both spare map cases, the
  SLVT, utilization, bump source, instance IR, both flat timing, margin,
  top-closure, bench-alone, clock slew and hand-off cases.

The datasheet case failed because the figure generator found no passing
model comparison, before it reached the changed figure, so it did not test
that figure on this build. The two assertion cases failed as they should,
after about 60 minutes each in the compiler (the held candidate assertion
in ``rob_bank_tags.sv`` and the line merge assertion in
``rob_host_out.sv``).

4. Before and After
===================

The table compares run R34 (release 2.2 with the read data clock stages)
with run R37.

==========================================  ===================================  ===================================
Figure                                      R34 (``5851dca``)                    R37 (``4315f36``)
==========================================  ===================================  ===================================
port skew at the top (limit 50 ps)          70.4 ps at SS (read data flops)      43.6 ps at SS
rob_top setup, func SS (margin 10 ps)       +11.7 ps                             +10.7 ps
rob_top hold, FF (margin 5 ps)              +8.1 ps                              +9.3 ps
flat timing, worst setup and hold           +12.1 ps, +8.0 ps                    +10.6 ps, +8.2 ps
clock slew, own check (80 ps)               76.1 ps                              75.6 ps
spare groups at the top, worst reach        62, 21.9 um                          72, 21.0 um
rob_top cells synthesized                   37,788                               35,010
rob_top cells placed                        60,248                               60,524
SLVT share, rob_top                         11.2%                                7.5%
IR, worst instance at 1.25 x peak (3%)      2.62%                                2.62%
IR, rob_top (1.8%)                          1.64%                                1.64%
power at TT                                 203.8 mW                             204.3 mW
sign-off verdict, rob_top                   FAIL (clocks)                        PASS, 29 and 30 (release)
==========================================  ===================================  ===================================

5. Not Done or Left Open
========================

- The hand-off comparison above fails, so ``make handoff`` fails and the
  integration notes keep release 2.1's figure tables.
- Mutant 111 has no test yet; 26 and 107 survive sign-off's draw although
  the bench fails on each applied by hand (cause not found).
- The top's setup margin is +10.7 ps and flat timing's +10.6 ps, close to
  the 10 ps release margin.
- The side-by-side comparison of the register port is not kept in the
  tree; its result is the one stated in section 1.
- ``make check-cases`` did not run to its end in one call; its later cases
  were run side by side with the same commands, and the datasheet case
  stopped before the figure that it changes.
