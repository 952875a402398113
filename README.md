# Timpanogos-ROB

Timpanogos-ROB is the completion reorder buffer of a memory-fabric host
bridge, built in the ASAP7 PDK for 1.0 GHz at SS, 0.63 V, 100 C. The host
issues requests that take one of 1,024 tags. Completions return on four
128-bit links in any order, are checked with SEC-DED per beat, and leave as
512-bit lines: strict ones in issue order within their ordering domain,
relaxed ones as soon as they are stored. The top level `rob_top` holds link
receive, the crossbar, the tag allocator, the tag context, ordering control,
the host output and an AHB-Lite register port. The partition `rob_bank` holds
the lines of a quarter of the tags in five SRAMs and is placed four times.

![rob_top, routed, with its four partitions](doc/images/rob_top.png)

## Release 1.0

Release 1.0 is commit `a64559f`. `make signoff` from a clean clone of it, with
an empty build and HOME (run R18, record in `runs/r18-release-1.0.rst`), gave
`SIGNOFF PASS rob_bank: 28 passed` and `SIGNOFF PASS rob_top: 29 passed`,
and every own check passed (`signoff: every step passed`), the margins of
10 ps setup and 5 ps hold included. `signoff run --release` on the same
build passed at both levels (29 and 30 checks, the lock compared,
the bench alone meeting the coverage and mutant bars). `make handoff` built
the integrator's views of rob_top on it and their own checks passed, and
`make check-cases` showed every own check failing on its bad input. The
hand-off views and how to use them are given in `doc/integration.rst`, the
datasheet of the block.

Run R19 (`runs/r19-release-rebuild.rst`) rebuilt the same commit from a clean
clone on a replaced machine and gave the same verdicts, figures, pictures and
hand-off checks. On that build the hand-off check, extended after the
release, also held the TT and FF models to flat timing at their corners.

The table below gives the targets of the specification against the figures
of the release run. Figures that rest on the typical-only timing view of the
SRAMs or on the SRAM power of the configuration are estimates, as sign-off
notes.

| Target | Limit | Measured in R18, commit `a64559f` | State |
|---|---|---|---|
| Fabric clock at SS, rob_bank | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +45.2 ps, hold +8.6 ps at FF | closed |
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +12.0 ps, hold +8.4 ps at FF, after one ECO round (20 capture flops to SLVT) | closed |
| Flat timing, both modes, SS and FF | 10 ps setup, 5 ps hold | 12 of 12 runs pass; worst setup +11.8 ps (top, func SS), worst hold +7.6 ps (flat, FF) | closed |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 75.7 ps at SS, 65.9 ps at TT on a top buffer input; register pins 46.3 ps at TT | closed |
| Sustained line rate | 64 GB/s | 64.00 GB/s (bench `workload`) | closed |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (bench `latency`) | closed |
| SLVT share | 25% of cells | rob_bank 8.6%, rob_top 9.7% | closed |
| Static IR drop, rob_bank alone | 0.6% | 0.50% | closed |
| Static IR drop, rob_top | 1.8% | 1.62% from the 48 bumps | closed |
| Static IR drop at 1.25 x peak, each instance | 3%, release aim 2.7% | worst 2.96% (u_bank3 VSS), 2.95% (u_bank2 VDD) | within the limit, aim missed (section 8.4 of `doc/plan.rst`) |
| Die area | rob_bank 18,950 um2, rob_top 138,240 um2 | 18,943 um2 and 138,233 um2 | closed |
| Channels between partitions | 12 um | 12 um | closed |
| Notch | about a fifth | 20.0% of the rectangle | closed |
| Partition starting utilization | 53% | 53.4% at the floorplan, 58.9% final | closed |
| rob_bank cells | about 24,000 | 21,405 synthesized, 28,012 placed | closed |
| rob_top cells | about 17,000 | 35,006 synthesized, 60,737 placed | over the estimate, see below |
| Cells placed in all | about 113,000 | 172,785 (top and four partitions) | over the estimate, see below |
| DRC and LVS | clean | clean at both levels | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both final netlists; on the RTL it finds each planted SRAM fault, named by instance | closed |
| Scan shift through every chain | passes | 6,106 flops in rob_bank, 33,943 through all four banks at the top | closed |
| Control outputs known after reset | all | 12 of 12, RTL and final netlist | closed |
| Coverage, lines and branches, bench alone | 90% | 99.2% and 99.1% (rob_bank), 99.8% and 99.4% (rob_top) | closed |
| Mutants, bench alone | 85% of 30, 70% of 20 | 90% and 90% (rob_bank), 96.7% and 90% (rob_top) | closed |
| Hand-off views and their checks | build from a clean checkout, checks pass | abstract and models held to the layout and netlist; slow model in static timing within 3.1 ps of flat timing at every port but `rst_n`; TT and FF models within 2.8 ps (R19) | closed |

The top holds 9,526 flops even at the smallest NUM_DOMAINS, because the
output queue and host line register (2,765 bits), the link FIFOs, the free
and complete vectors (1,024 bits each) and the register port do not shrink
with the domains, so with their multiplexers, scan and repair it comes to
about twice the 17,000 cells of the first estimate.

Open at the release, each listed in `signoff/pending` or in
`doc/design_review.rst` section 3: the IR aim of 2.7% at the instances;
two mutant survivors whose reason no test can answer (an MBIST gate of a
bank's read that the top never exercises, and an inverted MBIST address bit
that only permutes the March C- order); a bank's relaxed candidate pointer
moves every cycle, so the wait of a relaxed line is bound within one pass
only; the RTL assertion on the line merge can fire at the first edge of a
simulation that starts from random register values, before reset; the
resolved hand-off SDC picks its reference pin at SS only, which shifts
the port budgets at TT and FF by up to 1.3 ps. The SRAMs are
empty cells in the GDS, since the kit ships no layout for them.

The layout pictures, the placement pictures with straps, SRAMs and pins,
the top's congestion map and the IR maps of both levels are in
`doc/images/`, and the IR maps of each bank instance in
`doc/images/instances/`, all from run R18. The verdict lines of the
sign-off runs and the own checks are kept in `runs/r18/`.

![rob_bank placement with its straps, SRAMs and pins](doc/images/rob_bank_floorplan.png)

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (versions, and which tool runs each step), OpenROAD,
KLayout, Verilator and, for `make model`, Debian's `rumur`. The test
command that CI runs is

    make ci

which checks both levels' bench and design description, lays out rob_bank
through global placement, proves that netlist equal to the RTL, runs the
early sign-off of each level and holds the placed bank to its floorplan and
scan targets. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the top's ECO rounds until sign-off timing keeps 10 ps of setup and 5 ps of hold, both whole sign-off runs and the own checks, listing every miss (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); about 36 minutes at eight threads |
| `make handoff` | the integrator's views of rob_top under `build/handoff` (GDS, abstract, Liberty per corner, netlists, SPEF, SDC), held to the layout and to flat timing by their own check |
| `make datasheet RUN=... COMMIT=...`, `make datasheet-check` | the figure tables of `doc/integration.rst` from the build, or a check that they match it |
| `make ir-map BLOCK=...`, `make ir-map-instances` | IR maps of a level, and of each bank instance with both levels' drop |
| `make clock-slew BLOCK=...` | slew at every clock pin of the final layout, both modes, SS, TT and FF |
| `make flat-timing` | both levels and the flat design, in both modes at SS and FF, with skew and insertion delay |
| `make ir-instances` | static drop at each bank instance at 1.25 times the power, the bank's own drop added |
| `make utilization BLOCK=...` | utilization over the real outline, the top's L included |
| `make scan-shift BLOCK=...`, `make xcheck`, `make slvt-share BLOCK=...` | scan shift, four-state reset check, SLVT share |
| `make route BLOCK=rob_bank` | synthesis, floorplan, grid, scan, placement, clock tree, routing |
| `make views BLOCK=rob_bank` | abstract LEF and a Liberty view per corner for the top |
| `make gds BLOCK=rob_bank` | fill, final database and merged GDS |
| `make place BLOCK=rob_top` | the top on the partition views |
| `make model` | the Murphi models of the ordering protocol |
| `make check-cases` | shows every own check failing on its bad input |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, ordering, pipeline, floorplan, power, test |
| `doc/interface.rst` | ports, registers, reset and every collision outcome |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, budgets, clock, reset, power and bumps, scan and MBIST, hand-off views, known limits |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/models.rst` | the protocol and retire pipeline models |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/runs.rst` | the run table and a record of each run that decided something |

Open items stand in `signoff/pending`, one row each with its figure.

Stages are redone when the content of their sources changes (stamps under
`build/stamps`), not their dates. The kit has no antenna rules, so
sign-off's antenna check is not applicable.
