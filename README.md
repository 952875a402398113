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

## Release 2.2

Release 2.2 is prepared at commit `5851dca`, a new netlist and layout of
both levels, and is not yet signed off: sign-off's port skew check fails at
the top's register port (below).
Its RTL holds release 2.1's ORDER_CTRL.FORCE_STRICT and mends four faults
found at the ports of `rob_top`, and one own check is mended in the flow.
The outline, bumps, clock, limits and port budgets are those of release
2.0, and the top's ports are unchanged. `rob_bank` gains one input,
`xbar_stale`. Each fault has a test that fails on release 2.1 and passes on
release 2.2, listed below.

| Fault | Cause and mend | Test |
|---|---|---|
| A second completion was delivered as the line of its tag's next request | Only slots and the bank's input register were marked at an issue, so beats waiting upstream escaped. Each link FIFO entry of the tag is now marked one edge after the issue handshake, and the mark travels with the beat to the bank (`xbar_stale`), so a completion whose first beat is accepted at or before the issue handshake is always discarded as spurious | `second_completion`, `second_random` (two seeds) |
| A register transfer at edge 2 of a release was acknowledged and dropped | The address phase was cleared while the synchronizer output was low, ahead of the capture. It is now captured whenever `ahb_hready` is high and held with `ahb_hreadyout` low until the logic runs at edge 4 | `reset`, `force_strict_reset` |
| 61.3 GB/s with strict and relaxed requests mixed over five domains | The tag context write buffer wrote one entry per cycle, and grew whenever all its entries waited on the SRAM read for a retire. Every SRAM not being read now writes its oldest entry in the same cycle | `workload` (second window), `mixed_rate` |
| STATUS.bist_busy read 0 for one cycle as a test started | Its read data took the start pulse from its next value and the controllers' busy flags from their present ones. The present pulse now covers the gap | `bist_status` |
| `make eco-checks` (and `make top-closure`) exited 0 with failing checks | Each recorded its misses for `make signoff` to print and did not test them. Each now fails on the misses it adds | check case `top-closure` with moved bump points |

The first builds of release 2.2 (runs R31 to R33) missed four items, which
the layout now mends. The partition's M5 straps stand at half the M6 pitch,
because its drop reached 3.87 mV beside an SRAM halo, over its 3.8 mV
share, and put two instances at 3.04% against the 3% limit. The SRAM clock
buffers are BUFx8 on a BUFx16f feed, and a lockup latch feed longer than
70 um has repeaters, because a buffer 155 um from its feed read 96.8 ps of
clock slew against 80. The register port's read data flops are clocked
through two buffer stages, because their leaves came 77 to 88 ps ahead of
the mean that the input budget counts from and the address paths fell 17
to 27 ps short (three stages broke sign-off's 50 ps port skew). And
`ahb_hwdata[31]`, which the new netlist does not read, is listed as unread.
The documents state the mended rules (sections 6.2,
7.3, 8.3, 9.1 and 10.1 of `doc/interface.rst`, sections 4 and 14 of
`doc/plan.rst`, section 7 of `doc/integration.rst`, finding C5 of
`doc/design_review.rst`).

`make signoff` on a clean clone of `5851dca` with an empty HOME (run R34,
record `runs/r34-release-2.2.rst`) built both levels from the RTL, closed
the top in one timing round at +11.7 ps of setup and +8.1 ps of hold, and
gave `SIGNOFF PASS rob_bank: 28 passed` with every own check passing on
the layouts. The top does not sign off: its read data flops, which are
port registers of `ahb_hrdata`, stand 70.4 ps behind the port
registers' mean at SS, against sign-off's 50 ps, because of the two delay
stages that give the register port's address paths their setup margin.
With one stage a trial layout kept only +0.3 ps on those paths at routing,
against +2.8 ps for the two stages that closed at +11.7 ps, so the 10 ps
margin is not expected to hold there (that layout was not signed off). The
register port needs a faster read path or a placement closer to its pins,
which this work did not reach. `make signoff` ends with `signoff: failed: sign-off of rob_top` (`SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks`), its only miss; its first run lost the top's sign-off run to the out-of-memory killer and was run again in the same clone and build.
`signoff run --release` on the same build, each
level with its own output folder and the lock compared, gave `SIGNOFF PASS rob_bank: 29 passed` (99.2% of lines and branches, 29 of 30 and 19 of 20 mutants, the survivors 27 and 99 of release 2.0)
and `SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks, record` (the port skew above, and the record check, which compared the top's new figures with release 2.0's recorded ones, since the top's own run had not yet recorded them).

The table below gives the targets of the specification against the figures
of run R34, commit `5851dca`, next to release 2.1's (run R27 for the top,
R25's layout for the partition). Figures that rest on the typical-only
timing view of the tag context SRAMs or on the SRAM power of the
configuration are estimates, as sign-off notes.

| Target | Limit | Release 2.1 | Release 2.2, run R34 | State |
|---|---|---|---|---|
| Second completion of a retired tag | discarded as spurious, never the line of a new request | delivered as the next request's line | discarded and counted in ERR_SPURIOUS (`second_completion`, `second_random`) | closed |
| Register transfer at edge 2 of a release | held with `ahb_hreadyout` low, then performed | acknowledged with OKAY and dropped | held, completed at edge 4 (`reset`, `force_strict_reset`) | closed |
| STATUS.bist_busy from a start to the end of a test | 1 | 0 at W+9 | 1 at every read (`bist_status`) | closed |
| Sustained line rate | 64 GB/s | 64.00 GB/s over the domains in turn, 58.3 to 63.5 GB/s with strict and relaxed mixed over five domains | 64.00 GB/s in both windows of `workload` and at a quarter, half and three quarters relaxed (`mixed_rate`) | closed |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles | 10 cycles (`latency`) | closed |
| Retire grant | one cycle | one cycle | one cycle, its RTL unchanged | closed |
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | +10.3 ps, +7.5 ps | setup +11.7 ps over every end but the 16 lockup latches; hold +8.1 ps at FF, both modes | closed |
| Fabric clock at SS, rob_bank | 1.0 ns, release margin 10 ps setup, 5 ps hold | +38.8 ps, +8.4 ps | +41.1 ps, +8.2 ps at FF, both modes | closed |
| Flat timing, func, shift and scan_enable modes, SS and FF | 10 ps setup, 5 ps hold | 18 of 18, worst +10.2 ps and +7.2 ps | 18 of 18, worst setup +12.1 ps (top and flat, func SS), worst hold +8.0 ps (top and flat, FF) | closed |
| Port skew of the port registers, sign-off | 50 ps | within | 70.4 ps at SS and 53.8 ps at TT, at the 32 read data flops | open |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 79.5 ps at SS | 76.1 ps at SS, 67.5 ps at TT (top, an SRAM clock buffer input); 62.3 ps in the partition | closed |
| Scan chains | 16 at the top within 1%, longest at most 2,150 flops | 2,120 to 2,122 | 2,122 to 2,124 (FORCE_STRICT and the new stale flags are on the chains); partition 1,526 to 1,527 | closed |
| Control outputs and ORDER_CTRL known after reset | all, FORCE_STRICT 0 | 12 of 12 | 12 of 12, ORDER_CTRL 0 at edges 4 to 8, RTL and final netlist | closed |
| SLVT share | 25% of cells | 7.3% and 9.8% | rob_bank 7.7%, rob_top 11.2% | closed |
| Static IR drop, rob_bank alone | 0.6% | 0.44% | 0.25% (1.77 mV) | closed |
| Static IR drop, rob_top | 1.8% | 1.62% | 1.64% from the 48 bumps | closed |
| Static IR drop at 1.25 x peak, each instance | 3%, release aim 2.7% | 2.86%, aim missed | worst 2.62% (u_bank2 VDD and u_bank3 VSS), aim met | closed |
| Power | none set | 201.48 mW | rob_top 203.8 mW with its four banks, rob_bank 39.44 mW, at TT | figure only |
| Die area | rob_bank 18,950 um2, rob_top 138,240 um2 | 18,943 and 138,233 um2 | 18,943 and 138,233 um2 | closed |
| Utilization | partition 53% at the start | 53.6% start, 58.9% final | 53.6% start, 58.9% final; top 76.3% over its L at the start, 78.8% final | closed |
| Cells | rob_bank about 24,000, rob_top about 17,000 | 21,395 and 35,173 synthesized | rob_bank 21,609 synthesized, 28,204 placed; rob_top 37,788 synthesized, 60,248 placed | over the top's estimate, as before |
| Spare cells | a group within about 20 um of every cell | within 19.1 and 21.9 um | 25 groups in the partition within 19.0 um, 62 at the top within 21.9 um, none in use | closed |
| DRC and LVS | clean | clean | clean at both levels (DRC on sign-off's sample of windows) | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes | passes in simulation of both final netlists | closed |
| Coverage, lines and branches, bench alone | 90% | 99.8% and 99.4% | rob_top 99.6% and 99.1%, rob_bank 99.2% and 99.2% (release runs) | closed |
| Mutants, bench alone | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (run R30) | rob_top 28 of 30 and 19 of 20 (survivors 15, 26 and 108), rob_bank 29 of 30 and 19 of 20 (release runs) | closed |
| Own checks fail their targets | a failing check fails its make target | `make eco-checks` exited 0 | `make top-closure` and `make eco-checks` fail on their misses (check case) | closed |
| Hand-off views and their checks | build from a clean checkout, checks pass | passed (run R27) | not built for release 2.2, since the top is not signed off | open |

The picture at the top shows the routed top of run R34 with its four
partitions. The verdict lines of the sign-off runs, the release runs and
the own checks are kept in `runs/r34/`.

Open or weak at release 2.2, each with its place in the records:

- An AHB-Lite address phase at the first edge of a release is still not
  held: the block cannot tell it from one made during the reset, so the
  integration rule is no transfer before edge 2 (section 8.3 of
  `doc/interface.rst`). Whether a master that resolves the release one
  edge early and sees `rst_n` 1.0 ns early can start at edge 1 is not
  settled here.
- The register port's read data flops run two buffer stages behind their
  leaves, about 30 to 40 ps behind the port registers' mean, to give the
  address paths their margin; the top keeps +11.7 ps of setup against 10,
  less than release 2.0's +12.6 ps.
- The write buffer bound of the tag context is argued, not proved by a
  model: at most two entries reach one SRAM in four cycles, since the
  banks are issued in turn (section 4 of `doc/plan.rst`). With the domains
  drawn at random rather than in turn the line rate stays below 64 GB/s
  (59.7 to 63.7 GB/s in a trial stimulus), which section 6.2 of
  `doc/interface.rst` does not promise.
- The line rate checks of `workload` and `mixed_rate` have no margin above
  the target, since 64.00 GB/s is one line in every cycle.
- The bench checks the ready outputs at edge 12 of a release, not from
  edge 8 as section 8.2 of `doc/interface.rst` now states.
- Sign-off's mutant draw at the top leaves survivors 26 and 108 in the
  tag context write buffer's new logic, although the bench's `workload`
  and `domains` runs fail on each of them applied by hand in the project's
  simulator (58.82 GB/s, and wrong domains read back); the cause of the
  difference was not found. Survivor 15 keeps its reason in
  `signoff/pending`.
- The hand-off views, the datasheet tables of `doc/integration.rst` and the
  layout pictures other than the top's are not refreshed for release 2.2, since the top is not signed off; the notes' figure tables stay release 2.1's.
- `make check-cases` was not rerun in full on release 2.2; the new case
  (the top's timing rounds on moved bump points) was run alone on run R31's
  build and failed the target as it should (exit 2).
- The items of release 2.0 that stand: DRC on sign-off's sample of
  windows, the SRAMs as empty cells in the GDS, typical-only SRAM timing,
  and the cut retire model's size (`runs/r25-release-2.0.rst`).

## Earlier Releases

Each earlier release is rebuilt and signed off by `make signoff` on a clean
clone of its own commit, as listed below with its record.

| Release | Commit | Run | Record | Content |
|---|---|---|---|---|
| 2.1 | `62eb9b9` | R27 | `runs/r27-release-2.1.rst` | ORDER_CTRL.FORCE_STRICT as a metal-only ECO of release 2.0's top on 33 spare cells |
| 2.0 | `975c566` | R25 | `runs/r25-release-2.0.rst` | new layout of both levels, 16 scan chains, spare cells |
| 1.1 | `6df585c` | R22 | `runs/r22-release-1.1.rst` | held relaxed candidate, as a functional ECO of the bank |
| 1.0 | `a64559f` | R18 | `runs/r18-release-1.0.rst` | first release |

Release 2.1's ECO stays in the tree outside the build and CI: the patches
and layout digest in `eco/`, its make include `eco/eco.mk`, the stage
`flow/rob_top/eco_spares.tcl` with its picture script, and the
configuration `signoff/rob_top-eco2.toml` with `designs/rob_top-eco2.json`.
They run at commit `8214873`, where `make signoff` builds release 2.0 and
the ECO and `make eco-checks` fails on its misses.

Runs R28 to R30 (record `runs/r29-bench-and-diagnosis.rst`) strengthened
the bench against further draws of mutants and measured release 2.0's top
(`make diagnosis`). On run R30's rebuild of that bench commit, the release
run of release 2.1's configuration gave `SIGNOFF PASS rob_top-eco2: 30
passed`, with 99.8% of lines, 99.4% of branches and 29 of 30 mutants (20 of
20 in control logic) by the bench alone.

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
