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

![rob_top of run R37, routed, with its four partitions](doc/images/rob_top.png)

## Results

Release 2.2 is commit `4315f36`. `make signoff` on a clean clone of it
with an empty HOME (run R37, record `runs/r37-release-2.2.rst`) built both
levels from the RTL, gave `SIGNOFF PASS rob_bank: 28 passed` and
`SIGNOFF PASS rob_top: 29 passed`, and ended with every own check passing.
On the same build `signoff run --release` gave `SIGNOFF PASS rob_bank: 29
passed` and `SIGNOFF PASS rob_top: 30 passed`. The IR maps and layout
pictures in `doc/images/` are drawn from it. `make handoff` built every
view, but its comparison of the models with flat timing fails at four scan
inputs (below), so the figure tables of `doc/integration.rst` were not
regenerated. `make check-cases` on that build was slow to
finish, so its later cases were also run side by side with the same
commands; every case failed on its bad input as it should, the datasheet case at
the missing model comparison before its changed figure (record). The table gives the specification's targets against
run R37.

| Target | Limit | Run R37 | State |
|---|---|---|---|
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +10.7 ps over every end but the 16 lockup latches, hold +9.3 ps at FF, both modes | met |
| Fabric clock at SS, rob_bank | the same | +41.1 ps, +8.2 ps at FF, both modes | met |
| Flat timing, func, shift and scan_enable modes, SS and FF | 10 ps setup, 5 ps hold | 18 of 18, worst setup +10.6 ps (flat, func SS), worst hold +8.2 ps (flat, FF) | met |
| Port skew of the port registers, sign-off | 50 ps | 43.6 ps at SS, 30.7 ps at TT, none of 3,297 over | met |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 75.6 ps at SS and 51.7 ps at TT (top), 62.3 ps (partition); 40.8 ps at TT in sign-off | met |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (`latency`) | met |
| Retire grant | one cycle | one cycle | met |
| Sustained line rate | 64 GB/s | 64.00 GB/s in both windows of `workload` and at each share of `mixed_rate` | met |
| Register port | no wait state once the logic runs; a transfer at edge 2 of a release held, completed at edge 4 | as specified (`regs`, `reset`, `force_strict_reset`, `bist_status`) | met |
| Second completion of a retired tag | discarded as spurious | discarded and counted (`second_completion`, `second_random`) | met |
| Scan chains | 16 at the top within 1%, longest at most 2,150 flops | 2,122 to 2,124; partition 1,526 to 1,527 | met |
| Control outputs and ORDER_CTRL known after reset | all, FORCE_STRICT 0 | 12 of 12, RTL and final netlist | met |
| SLVT share | 25% of cells | rob_bank 7.7%, rob_top 7.5% | met |
| Static IR drop, rob_bank alone | 0.6% | 0.25% (1.77 mV) | met |
| Static IR drop, rob_top | 1.8% | 1.64% (11.45 mV) from the 48 bumps | met |
| Static IR drop at 1.25 x peak, each instance | 3%, release aim 2.7% | worst 2.62% (u_bank3 VSS) | met |
| Power at TT | none set | rob_top 204.3 mW with its four partitions, rob_bank 39.4 mW | figure |
| Die area | rob_bank 18,950 um2, rob_top 138,240 um2 | 18,943 and 138,233 um2 | met |
| Utilization | partition 53% at the start | partition 53.6% start, 58.9% final; top 76.1% and 78.8% over its L | met |
| Cells | rob_bank about 24,000, rob_top about 17,000 | rob_bank 21,609 synthesized, 28,204 placed; rob_top 35,010 and 60,524 | top over its estimate |
| Spare cells | a group within about 20 um of every cell | 25 groups within 19.0 um (partition), 72 within 21.0 um (top) | met |
| DRC and LVS | clean | clean at both levels (DRC on sign-off's sample of windows) | met |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both final netlists | met |
| Coverage, bench alone | 90% of lines and branches | rob_top 99.6% and 99.1%; rob_bank 99.2% and 99.2% | met |
| Mutants, bench alone | 85% of 30, 70% of 20 | rob_top 28 of 30 and 18 of 20 (survivors 15, 26, 107, 111); rob_bank 29 of 30 and 19 of 20 (survivors 27, 99) | met |
| Hand-off views | built from the final layout, their checks pass | built; the model against flat timing misses 5 ps at `scan_in[0]`, `[4]`, `[8]` and `[12]` (up to 10.0 ps at SS) | open |

Open or weak items, each with its place in the records:

- The hand-off models miss the 5 ps of their comparison with flat timing
  at the four inputs that enter a partition's chain 0 (`scan_in[0]`,
  `[4]`, `[8]`, `[12]`): setup up to 10.0 ps longer and hold up to 8.0 ps
  shorter than flat timing at SS, in shift mode. `make handoff` therefore
  fails, and the figure tables of `doc/integration.rst` stay release 2.1's
  (run R27), since their generator takes only a passing comparison
  (section 11 of the notes, `runs/r37/handoff.txt`).
- The top keeps +10.7 ps of setup and flat timing +10.6 ps, against the
  10 ps margin.
- Sign-off's mutant draw at the top leaves survivors 26 and 107 in the tag
  context write buffer, which the bench fails when each is applied by hand
  in the project's simulator (cause of the difference not found), and 111
  in the tag context's MBIST element counter, which no test has been
  written for. Survivor 15 keeps its reason in `signoff/pending`.
- The saturation of the error counters at 65,535 is not reached by the
  bench (one uncovered branch in `rtl/rob_regs.sv`).
- The register port's new read path was compared with the old one in a
  one-off simulation (400,000 random cycles on each of five seeds, every
  output equal), which is not kept in the tree (`runs/r37-release-2.2.rst`).
- An AHB-Lite address phase at the first edge of a release is not held, so
  no transfer may start before edge 2, and a master reset through its own
  synchronizer needs three or more stages for that (section 8.3 of
  `doc/interface.rst`).
- The write buffer bound of the tag context is argued, not modelled. With
  the domains drawn at random rather than in turn the line rate stays
  below 64 GB/s, which the interface specification does not promise. The
  line rate checks have no margin above 64 GB/s, one line every cycle.
- The bench checks the ready outputs at edge 12 of a release, not from
  edge 8 as section 8.2 of `doc/interface.rst` states.
- The items of release 2.0 that stand: DRC on sign-off's sample of
  windows, the SRAMs as empty cells in the GDS, typical-only SRAM timing,
  and the cut retire model's size (`runs/r25-release-2.0.rst`).

## Earlier Releases

Each earlier release is rebuilt by `make signoff` on a clean clone of its
own commit.

| Release | Commit | Run | Record |
|---|---|---|---|
| 2.1, ORDER_CTRL as a metal-only ECO of 2.0's top | `62eb9b9` | R27 | `runs/r27-release-2.1.rst` |
| 2.0, new layout, 16 scan chains, spare cells | `975c566` | R25 | `runs/r25-release-2.0.rst` |
| 1.1, held relaxed candidate as a functional ECO | `6df585c` | R22 | `runs/r22-release-1.1.rst` |
| 1.0, first release | `a64559f` | R18 | `runs/r18-release-1.0.rst` |

Release 2.1's ECO stays in the tree outside the build and CI (`eco/`,
`eco/eco.mk`, `flow/rob_top/eco_spares.tcl`, `signoff/rob_top-eco2.toml`
and `designs/rob_top-eco2.json`). It runs at commit `8214873`, where
`make signoff` builds release 2.0 and the ECO.

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (versions, and which tool runs each step), OpenROAD,
KLayout, Verilator and, for `make model`, Debian's `rumur`. The test
command that CI runs is

    make ci

which runs the lock, design and bench checks of both level configurations
(with coverage and the mutant bars), lays out rob_bank through global placement, proves that netlist equal to the
RTL, runs the early sign-off of each level, and holds the placed bank to its
floorplan, its four scan chains and its scan pin edge. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the top's timing rounds until sign-off timing keeps 10 ps of setup and 5 ps of hold, both whole sign-off runs and every own check, listing every miss (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make top-closure` | the top's GDS and its timing rounds alone; fails on a miss |
| `make handoff` | the integrator's views of rob_top under `build/handoff` (GDS, abstract, Liberty per corner, netlists, SPEF, SDC), with each input arc of the models set to the top's own timing, held to the layout and to flat timing by their own check |
| `make datasheet RUN=... COMMIT=...`, `make datasheet-check` | the figure tables of `doc/integration.rst` from the build, or a check that they match it |
| `make ir-map BLOCK=...`, `make ir-map-instances` | IR maps of a level, and of each bank instance with both levels' drop |
| `make clock-slew BLOCK=...` | slew at every clock pin of the final layout, both modes, SS, TT and FF |
| `make flat-timing` | both levels and the flat design, in the func, shift and scan_enable modes at SS and FF, with skew, insertion delay and the lockup latches' borrow; port budgets count from the top's own registers |
| `make ir-instances` | static drop at each bank instance at 1.25 times the power, the bank's own drop added |
| `make utilization BLOCK=...` | utilization over the real outline, the top's L included |
| `make scan-shift BLOCK=...` | a pattern through every scan chain of the final netlist at once, 4 chains in the bank and 16 at the top, with their count, length and spread |
| `make spare-map` | the spare groups of both levels, their content and their reach over the design's cells, with a map of each |
| `make xcheck`, `make slvt-share BLOCK=...` | four-state reset check, SLVT share |
| `make route BLOCK=rob_bank` | synthesis, floorplan, grid, scan, spares, placement, clock tree, routing |
| `make views BLOCK=rob_bank` | abstract LEF and a Liberty view per corner for the top |
| `make gds BLOCK=rob_bank` | fill, final database and merged GDS |
| `make place BLOCK=rob_top` | the top on the partition views |
| `make model`, `make model-release-1.0` | the Murphi models, and the retire model with release 1.0's picker, which must break the bank bound |
| `make mutant-draws` | sign-off's mutant check on the bench alone with other draws (`MUTANT_SEEDS`, default 2 and 3), each in its own folder |
| `make diagnosis DIAG_MAKE_LOG=...` | hold pads, clock tree, repair cells and power of the top, with two pictures, under `build/diagnosis`; the make log names every timing round's pads |
| `make check-cases` | shows every own check failing on its bad input |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, ordering, pipeline, floorplan, power, test, releases |
| `doc/interface.rst` | ports, registers, reset and every collision outcome |
| `doc/integration.rst` | datasheet for chip integration: outline, pins, budgets, clock, reset, power and bumps, scan chains, spare cells and MBIST, hand-off views, known limits |
| `doc/design_review.rst` | faults found in the plan and its changes, their fixes and the tests that cover them |
| `doc/models.rst` | the protocol, pipeline and retire models |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/runs.rst` | the run table and a record of each run that decided something |

Open items stand in `signoff/pending`, one row each with its figure.

Stages are redone when the content of their sources changes (stamps under
`build/stamps`), not their dates. The kit has no antenna rules, so
sign-off's antenna check is not applicable.
