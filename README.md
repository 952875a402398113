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

## Release 1.1

Release 1.1 is commit `6df585c`. It holds a bank's relaxed candidate until
the retire grant takes it, so a ready relaxed line now waits behind at most
255 grants of its bank's other relaxed lines and 5,119 grants in all
(section 12 of `doc/plan.rst`). In release 1.0 an offer that the grant did
not take was lost, and a steady grant pattern could hold one relaxed line
back without bound. Nothing changes at the ports of either level: the top's
netlist and layout are release 1.0's, and the partition keeps its outline,
pins, placement and clock tree.

The change is made beside release 1.0, which still builds byte for byte as
it was: the RTL and bench changes are patches in `eco/`, applied by make to
a copy under `build/eco1`, and the partition's change is the scripted ECO
stage `flow/rob_bank/eco_hold.tcl` on release 1.0's final database (47 new
cells beside the 17 candidate registers). `make signoff` from a clean clone
of `6df585c` (run R22, record in `runs/r22-release-1.1.rst`) rebuilt
release 1.0, applied the ECO and gave `SIGNOFF PASS rob_bank-eco1: 29
passed` and `SIGNOFF PASS rob_top-eco1: 30 passed`, with every own check
passing on the ECO's layouts (`signoff: every step passed`). `signoff run
--release` on the same build passed on both configurations (30 and 31
checks, the lock compared, the bench alone meeting the coverage and mutant
bars).
`make handoff` built the integrator's views of release 1.1 on it and their
checks passed. `make check-cases` shows every own check failing on its bad
input, and the directed bench run `relaxed_hold` failing on release 1.0's
picker. Run R21 signed release 1.0 off again with its own configurations
(`make signoff-1.0`) on a clean rebuild, with the figures of R18. Release
1.0 is commit `a64559f`, signed off by run R18 (`runs/r18-release-1.0.rst`).

The table below gives the targets of the specification against the figures
of run R22, commit `6df585c`. Figures that rest on the typical-only timing
view of the SRAMs or on the SRAM power of the configuration are estimates,
as sign-off notes.

| Target | Limit | Measured in R22, commit `6df585c` | State |
|---|---|---|---|
| Wait of a ready relaxed line | bounded: 255 grants of its bank, 5,119 in all; the bench holds 517 lines at the host port | longest 144 over the bench's runs, 5 in `relaxed_hold` (release 1.0: BENCH FAIL at 518) | closed |
| Fabric clock at SS, rob_bank | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +24.8 ps (release 1.0: +45.2), hold +8.6 ps at FF | closed |
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +12.0 ps, hold +8.4 ps at FF, on the new partition views | closed |
| Flat timing, both modes, SS and FF | 10 ps setup, 5 ps hold | 12 of 12 runs pass; worst setup +11.8 ps (top, func SS), worst hold +7.6 ps (flat, FF) | closed |
| ECO edits | what the patch needs | rob_bank: 47 cells added, none removed, moved or resized, 105 nets rerouted (44 with new pins, 47 new, 14 neighbours); rob_top: no cell changed | closed |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 75.7 ps at SS, 65.9 ps at TT on a top buffer input | closed |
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
| rob_bank cells | about 24,000 | 21,226 synthesized from the patched RTL, 28,059 placed | closed |
| rob_top cells | about 17,000 | 35,006 synthesized, 60,737 placed | over the estimate, see below |
| Cells placed in all | about 113,000 | 172,973 (top and four partitions) | over the estimate, see below |
| DRC and LVS | clean | clean at both levels | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both final netlists; on the RTL it finds each planted SRAM fault, named by instance | closed |
| Scan shift through every chain | passes | 6,106 flops in rob_bank, 33,943 through all four banks at the top | closed |
| Control outputs known after reset | all | 12 of 12, RTL and final netlist | closed |
| Coverage, lines and branches, bench alone | 90% | 99.2% and 99.1% (rob_bank), 99.8% and 99.4% (rob_top) | closed |
| Mutants, bench alone | 85% of 30, 70% of 20 | 90% and 85% (rob_bank), 96.7% and 95% (rob_top) | closed |
| Hand-off views and their checks | build from a clean checkout, checks pass | abstract and models held to the layout and netlist; models in static timing within 5 ps of flat timing at SS, TT and FF at every port but `rst_n` | closed |

The top holds 9,526 flops even at the smallest NUM_DOMAINS, because the
output queue and host line register (2,765 bits), the link FIFOs, the free
and complete vectors (1,024 bits each) and the register port do not shrink
with the domains, so with their multiplexers, scan and repair it comes to
about twice the 17,000 cells of the first estimate.

Open at the release, each listed in `signoff/pending` or in
`doc/design_review.rst` section 3: the IR aim of 2.7% at the instances;
two mutant survivors whose reason no test can answer (an MBIST gate of a
bank's read that the top never exercises, and an inverted MBIST address bit
that only permutes the March C- order); the RTL assertion on the line merge
can fire at the first edge of a simulation that starts from random register
values, before reset (release 1.1 leaves it as it was); the resolved
hand-off SDC picks its reference pin at SS only, which shifts the port
budgets at TT and FF by up to 1.3 ps. The SRAMs are empty cells in the GDS,
since the kit ships no layout for them.

Weaknesses of release 1.1's checks, listed in its run record: the bench's
limit of 517 rests on two assumptions that the host port cannot show (a
line's write and its completion's slot credit have no bound of their own,
and a completion taken before its tag's reissue counts twice); the run
`relaxed_hold` is judged only in sign-off's coverage and mutant runs, and
under the project's own simulator it ends with an undelivered line on either
release; the retire model's bounds are weak at its size, where release 1.0's
picker passes too, and the run at four tags with the new picker was stopped
undecided after 40 minutes; the top's frozen check compares its netlist with
release 1.0's but not its placement and wires, since sign-off takes no start
that equals the final layout; the router moved 14 neighbouring nets of the
partition beside the new pins.

The layout pictures and the IR maps of both levels are in `doc/images/`,
and the IR maps of each bank instance in `doc/images/instances/`, from run
R22. The placement pictures and the congestion map are release 1.0's, from
run R18, since release 1.1 places no cell outside the ECO. The verdict
lines of the sign-off runs and the own checks are kept in `runs/r22/` and
`runs/r18/`.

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
early sign-off of each level, holds the placed bank to its floorplan and
scan targets, and runs the lock, design and bench checks of both release
1.1 configurations on the patched copy. Other targets:

| Target | Does |
|---|---|
| `make signoff` | release 1.1 from a clean checkout: release 1.0's layouts with the top's ECO rounds until sign-off timing keeps 10 ps of setup and 5 ps of hold, the partition's ECO, both whole sign-off runs of `rob_bank-eco1` and `rob_top-eco1` and the own checks on the ECO's layouts, listing every miss (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); about 37 minutes at eight threads |
| `make signoff-1.0` | release 1.0's own configurations and own checks on its rebuilt layouts |
| `make eco-layout` | the patched copy under `build/eco1`, the partition's ECO with its views and GDS, and the top's GDS with it |
| `make handoff` | the integrator's views of rob_top under `build/handoff` (GDS, abstract, Liberty per corner, netlists, SPEF, SDC), held to the layout and to flat timing by their own check; release 1.1's by default, release 1.0's with `HANDOFF_RELEASE=1.0` |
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
