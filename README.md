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

Both levels are signed off. `make signoff` from a clean checkout of commit
`9f71524` (run R13, record in `runs/r13-release-margin.rst`) gave
`SIGNOFF PASS rob_bank: 27 passed` and `SIGNOFF PASS rob_top: 29 passed`,
and every own check passed (`signoff: every step passed`). What remains in
`signoff/pending` are the mutant survivors and known weaknesses of the
bench, none of which fails a check. The RTL is frozen at commit `325f469`
(section 10 of `doc/plan.rst`), and a later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test.

The table below gives the targets of the specification against the
figures measured, with the run and commit that made each figure. Figures
that rest on the typical-only timing view of the tag context SRAMs or on
the SRAM power of the configuration are estimates, as sign-off notes.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Fabric clock at SS, rob_bank | 1.0 ns | setup +36.5 ps, hold +7.6 ps at FF | R13, `9f71524` | closed |
| Fabric clock at SS, rob_top | 1.0 ns | setup +0.17 ps, hold +2.3 ps at FF, after three ECO rounds | R13, `9f71524` | closed |
| Flat timing, both modes, SS and FF | no miss | 12 of 12 runs pass; flat func SS setup +0.2 ps, flat FF hold +1.5 ps | R13, `9f71524` | closed |
| Sustained line rate | 64 GB/s | 64.00 GB/s (bench `workload`) | R13, `9f71524` | closed |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (bench `latency`) | R13, `9f71524` | closed |
| SLVT share | 25% of cells | rob_bank 8.8%, rob_top 7.0% | R13, `9f71524` | closed |
| Static IR drop, rob_bank alone | 0.6% | 0.45% | R13, `9f71524` | closed |
| Static IR drop, rob_top | 1.8% | 1.63% (VSS), 1.62% (VDD) from the 48 bumps | R13, `9f71524` | closed |
| Static IR drop at 1.25 x peak, each instance | 3% | worst 2.89% (u_bank3, VSS) | R13, `9f71524` | closed |
| Channels between partitions | 12 um | 12 um | R10 to R13, `9f71524` | closed |
| Notch | about a fifth | 20.0% of the rectangle | R13, `9f71524` | closed |
| Partition starting utilization | 53% | 53.4% at the floorplan, 58.9% final | R13, `9f71524` | closed |
| rob_bank cells | 48,000 planned, at most 72,000 synthesized | 21,405 synthesized, 27,884 placed | R13, `9f71524` | closed |
| rob_top cells | 34,000 planned, at most 51,000 synthesized | 33,048 synthesized, 51,584 placed | R13, `9f71524` | closed |
| DRC and LVS | clean | clean at both levels | R13, `9f71524` | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both final netlists (gate simulation); on the RTL it finds each planted SRAM fault | R13, `9f71524` | closed |
| Scan shift through every chain | passes | 6,106 flops in rob_bank, 33,942 through all four banks at the top | R13, `9f71524` | closed |
| Control outputs known after reset | all | 12 of 12, RTL and final netlist | R13, `9f71524` | closed |
| Coverage, lines and branches | 90% | bench alone: 99.2% and 99.1% (rob_bank), 99.8% and 99.4% (rob_top) | R13, `9f71524` | closed |

The top's layout picture, its congestion map and the IR maps of both levels
(`make picture`, `make congestion`, `make ir-map`) are in `doc/images/`, all
from run R13. The verdict lines of both sign-off runs and the own checks are
kept in `runs/r13/`. The timing margins of the top are thin (+0.17 ps of
setup in sign-off), and the drop at u_bank3 is within 0.11 points of its
limit.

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
| `make signoff` | both levels from a clean checkout to GDS, the top's ECO rounds, both whole sign-off runs and the own checks, listing every miss (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); about 34 minutes at eight threads |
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
| `doc/integration.rst` | outline, pins, link and reset rules, hand-off views |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/models.rst` | the protocol and retire pipeline models |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/runs.rst` | the run table and a record of each run that decided something |

Open items stand in `signoff/pending`, one row each with its figure.

The SDC sets no transition limit on clock paths, so no clock-pin slew check
of the project's own is run. The kit has no antenna rules, so sign-off's
antenna check is not applicable. The SRAMs are empty cells in the GDS, since
the kit ships no layout for them.
