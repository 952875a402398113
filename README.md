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

The design is not signed off. rob_bank gave SIGNOFF PASS on its own (run
R05). The top's whole sign-off run (R07) passed bench, coverage, mutants,
gate simulation, equivalence, timing, DRC and LVS, and failed on the
crossing and structure checks; the synchronizer change that fixes the
crossing has been rebuilt but not yet closed (R07b). The open items, with
their figures, stand in `signoff/pending`. The table below gives the
targets of the specification against the figures measured so far, with
the run that made each figure (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock at SS, rob_bank | 1.0 ns | setup +36.5 ps, hold +7.6 ps (sign-off) | R05 |
| Fabric clock at SS, rob_top | 1.0 ns | setup +0.4 ps, hold +11.2 ps after three ECO rounds; -73.8 ps after the synchronizer change, before ECO | R07, R07b |
| Sustained line rate | 64 GB/s | 64.00 GB/s (bench `workload`) | R05 |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (bench `latency`) | R05 |
| SLVT share | 25% of cells | rob_bank 8.8%, rob_top 12.2% (`make slvt-share`) | R05, R07 |
| Static IR drop, rob_bank alone at peak | 0.6% | 0.45% | R05 |
| Static IR drop at 1.25 x peak, each instance | 3% | not measured | open |
| Channels between partitions | 12 um | 24 um | R06, open |
| Notch | about a fifth | 20.0% of the rectangle | R06 |
| rob_bank cells (limit 48,000) | 72,000 synthesized | 21,405 synthesized | R05 |
| rob_top cells (limit 34,000) | 51,000 synthesized | 33,177 synthesized | R06 |
| DRC and LVS | clean | clean at both levels | R05, R07 |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both levels' final netlists (gate simulation) | R05, R07 |
| Scan shift through every chain | passes | one chain of 33,942 flops (`make scan-shift`) | R07 |
| Coverage, lines and branches | 90% | 99.8% and 99.1% at the top | R07 |

`make signoff` has not yet been run end to end from a clean checkout. The
figures come from the runs named, which were made stage by stage with the
same scripts. The top's closure rests on its ECO stage, which `make
signoff` repeats on sign-off's parasitics.

## Use

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and, for `make model`,
Debian's `rumur`. The test command that CI runs is

    make ci

which checks both levels' bench and design description, lays out rob_bank
through global placement, proves that netlist equal to the RTL, runs the
early sign-off of each level and holds the placed bank to its floorplan and
scan targets. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels to GDS, the top's ECO rounds, both sign-off runs and the own checks |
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

Open items stand in `signoff/pending` and `tb/pending`.
