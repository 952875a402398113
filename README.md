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

## Bench and Diagnosis After Release 2.1

The bench now catches what two further draws of mutants showed it missed
(runs R28 and R29, record `runs/r29-bench-and-diagnosis.rst`). Every draw
on the bench alone passes the bars, as the table below gives for all
mutants and control logic. The RTL and the layouts of releases 2.0 and 2.1
are unchanged.

| Level | Draw | Before | After (commit `4f774d1`) |
|---|---|---|---|
| rob_bank | seed 2 | 23/30, 16/20 | 27/30, 18/20 |
| rob_bank | seed 3 | 27/30, 19/20 | 30/30, 19/20 |
| rob_bank | sign-off's own | 27/30, 17/20 | 29/30, 19/20 |
| rob_top-eco2 | seed 2 | 24/30, 16/20 | 28/30, 19/20 |
| rob_top-eco2 | seed 3 | 23/30, 14/20 | 26/30, 18/20 |
| rob_top-eco2 | sign-off's own | 29/30, 19/20 | 29/30, 20/20 |

`make signoff` on a clean clone of `4f774d1` with an empty HOME (run R29)
gave `SIGNOFF PASS` for rob_bank (28 passed), rob_top (29) and
rob_top-eco2 (30) with every own check passing, the layouts equal to run
R25's digest and the timing of releases 2.0 and 2.1 unchanged. With the
release bars, `rob_bank` gave `SIGNOFF PASS rob_bank: 29 passed`, and on
run R30's rebuild of the same sources `rob_top-eco2` gave `SIGNOFF PASS
rob_top-eco2: 30 passed` (record, section 4).

`make diagnosis` measures release 2.0's top and its sign-off runs, and the
record gives what a new layout of the top would recover. In short, from
R28's build:

- 17,056 hold pads (3.81 mW): 6,732 stand on endpoints that meet the hold
  margin without any pad, every one of the 2,049 output port pads among
  them, since the layout tool timed output hold 36 ps tighter than
  sign-off. The rest come from the partitions' clock pins running 195 ps
  ahead of the top registers that capture their outputs, the input ports'
  derate over both whole clock trees, and scan links between clock
  branches.
- The clock reaches the top's registers 711 ps after the clk port (mid, SS),
  set by balancing them against the partitions' registers behind pins on
  their right edges; a clk port at the right edge would take off about
  216 ps.
- Of 201.46 mW, the four partitions take 156.7 mW and the top's own cells
  44.8 mW, of which 17.3 mW are its SRAMs, 10.0 mW the clock network, 8.2
  mW the repair buffers and 3.8 mW the hold pads.

Left open by this work: six MBIST mutants that only a faulty SRAM cell
shows, which the bench's own runs cannot make; the first tag offered
after reset, which the specification does not fix; the survivors kept with
a written reason but no proof; and a clock buffer input that the
diagnosis reads at 84.1 ps against the 80 ps limit where sign-off reads
61.2 ps (record, section 5).

## Release 2.1

Release 2.1 is commit `62eb9b9`. It adds one register field, a switch that
turns relaxed ordering off in the field, as a metal-only ECO of `rob_top` on
release 2.0's routed database: the same cells in the same places, fill
included, with only wires and vias changed and 33 spare cells joined to the
logic. `rob_bank` keeps release 2.0's layout, views and sign-off.

- Registers: ORDER_CTRL at byte offset 0x38, read-write, with FORCE_STRICT
  at bit 24 (reset 0); every other bit reads 0, and bit 24 reads 0 at every
  other offset. Before release 2.1 offset 0x38 was unmapped and read 0
  (section 7.3 of `doc/interface.rst`).
- Behaviour: while FORCE_STRICT is 1, every request accepted at the issue
  port is strict whatever `host_issue_relaxed` says, and joins its domain's
  issue order; tags issued before a change keep their class. A request
  accepted at the edge at which the write completes sees the old value.
  Every reset and `test_mode` clear the field, so a host that relies on it
  writes ORDER_CTRL after each reset before it issues.
- Test: the field's flop is a spare flop off the scan chains, held at 0 in
  test mode, so the 16 chains keep their lengths and release 2.0's patterns
  stay valid, but scan does not test the change (section 9.1 of
  `doc/integration.rst`).

The change stands as patches beside release 2.0's sources (`eco/rtl.patch`,
`eco/tb.patch`), which `make` applies to a copy, and as a stage of `make
signoff` (`flow/rob_top/eco_spares.tcl`, section 14 of `doc/plan.rst`). The
stage first holds both levels' placed cells and fill to the committed digest
of run R25's layouts (`eco/r25_layout.digest`), from which release 2.0's
masks are made, and stops on any difference; it then finds its nets and the
nearest free spares by query, rewires them and routes the changed nets in
the router's ECO mode, which moved the wires of four other nets to make way,
with M8 and M9 untouched.

`make signoff` on a clean clone of `62eb9b9` with an empty HOME (run R27,
record `runs/r27-release-2.1.rst`) built release 2.0 from the RTL and
signed it off (`SIGNOFF PASS rob_bank: 28 passed`, `SIGNOFF PASS rob_top:
29 passed`), found its layouts equal to run R25's digest, made the ECO and
gave `SIGNOFF PASS rob_top-eco2: 30 passed`, with every own check passing
on both releases' layouts (`signoff: every step passed`, 68 minutes).
`signoff run signoff/rob_top-eco2.toml --release` on the same build, with
its own output folder, gave `SIGNOFF PASS rob_top-eco2: 31 passed` with the
release bars and the lock compared. `make handoff` built the views from the
ECO database and their checks passed. `make check-cases` on the same build
showed every own check failing on its bad input (`0 cases passed`), the new
cases among them: the reset check on RTL with FORCE_STRICT's clear dropped,
the digest check on a partition with one cell moved by a site, the spare
map on a layout without nets, and the chain comparison on a chain one flop
short.

The table below gives the targets of the specification against the figures
of run R27, commit `62eb9b9`, for `rob_top-eco2`, the top of release 2.1.
`rob_bank` is release 2.0's, with the figures of R27's run at its level.
Figures that rest on the typical-only timing view of the tag context SRAMs
or on the SRAM power of the configuration are estimates, as sign-off notes.

| Target | Limit | Measured in R27, commit `62eb9b9` | State |
|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, outline, M8 and M9 unchanged | 0, 0, 0, 0; frozen check 0 changes on each; placed cells and fill equal to run R25's digest at both levels | closed |
| Spare cells used | by query, nearest free group | 33 of the top's 682 (649 left), in 12 groups beside the register port; spare map in `runs/r27/` | closed |
| Equivalence | the ECO netlist equals the patched RTL | equiv and rtl pass, the field's spare flop paired to `u_regs.force_strict_q` | closed |
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +10.3 ps over every end but the 16 lockup latches (release 2.0: +12.6 ps); hold +7.5 ps at FF (func) and +9.3 ps (shift) | closed, 0.3 ps over the margin |
| Flat timing, func, shift and scan_enable modes, SS and FF | 10 ps setup, 5 ps hold | 18 of 18 runs pass; worst setup +10.2 ps (top and flat, func SS), worst hold +7.2 ps (top and flat, func FF) | closed |
| New paths | the margins above | read data bit 24 +33.4 ps setup, +20.1 ps hold; `alloc_relaxed_q[3]` +32.9 ps setup (release 2.0: +61.0 ps); `issue_relaxed` +36.9 ps; the field's flop +155.9 ps setup, +7.5 ps hold | closed |
| Fabric clock at SS, rob_bank | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +38.8 ps, hold +8.4 ps at FF, both modes | closed |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 79.5 ps at SS and 66.6 ps at TT on top buffer inputs | closed |
| Scan chains | 16 at the top within 1%, longest at most 2,150 flops, unchanged | 2,120 to 2,122 flops, each through one lockup latch, equal to release 2.0's; the field's flop is off the chains | closed |
| Control outputs and ORDER_CTRL known after reset | all, FORCE_STRICT 0 | 12 of 12 outputs, and ORDER_CTRL read 0 at edges 4 to 8, RTL and ECO netlist | closed |
| Sustained line rate | 64 GB/s | 64.00 GB/s (bench `workload`) | closed |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (bench `latency`) | closed |
| SLVT share | 25% of cells | rob_bank 7.3%, rob_top 9.8% | closed |
| Static IR drop, rob_top | 1.8% | 1.62% from the 48 bumps, as release 2.0 | closed |
| Static IR drop at 1.25 x peak, each instance | 3%, release aim 2.7% | worst 2.86% (u_bank2 VDD and u_bank3 VSS), each instance as release 2.0 | within the limit, aim missed |
| Power | none set | rob_top 201.48 mW with its four banks at TT (release 2.0: 201.46 mW) | figure only |
| DRC and LVS | clean | clean (DRC on sign-off's sample of 288 of the top's 1,440 windows) | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of the ECO netlist | closed |
| Coverage, lines and branches, bench alone | 90% | 99.8% and 99.4% (rob_top-eco2, release run) | closed |
| Mutants, bench alone | 85% of 30, 70% of 20 | 96.7% (29 of 30) and 95% (19 of 20) (rob_top-eco2, release run) | closed |
| Hand-off views and their checks | build from a clean checkout, checks pass | from the ECO database; abstract equal to release 2.0's; models within 5 ps of flat timing at SS, TT and FF at every port but `rst_n` (worst 4.19 ps, `scan_in[4]` at SS) | closed |

The picture below shows the upper left of the top, where the change lies,
with its nets highlighted (`doc/images/rob_top_eco2.png`, run R27).

![rob_top release 2.1, nets of the ECO highlighted](doc/images/rob_top_eco2.png)

Open or weak at release 2.1, each with its place in the records:

- The register port's read data paths keep +10.3 ps of setup at the top
  and +10.2 ps flat, against 10 ps; the new wires in its region cost 1.3
  to 3.5 ps at every bit.
- Scan does not test the 33 spare cells of the change, since the field is
  held at 0 in test mode; no tester sequence is given for them (section 9.1
  of `doc/integration.rst`).
- The router moved the wires of four nets that the ECO did not change, to
  make way; sign-off holds only M8 and M9 to the start (record, section 6).
- Mutant 107 (a stuck valid bit of the tag context's write buffer) and the
  seed 2 draw under the bar, listed here at release 2.1, are closed by the
  bench of run R29 (section above).
- The items of release 2.0 below stand, but for the bench's reset start,
  which release 2.1's bench fixes (25 of 100 random four-state starts of the
  `latency` run failed before, none after).

## Release 2.0

Release 2.0 is commit `975c566`. It is a new netlist and layout of
both levels with the function of release 1.1, the same outline, grid,
bumps, clock, limits and port budgets, and new scan ports:

- Ports: `scan_in` and `scan_out` are 16-bit buses at `rob_top` (4-bit at
  `rob_bank`), in place of single pins. Chain k enters at `scan_in[k]`, runs
  through chain k mod 4 of bank k/4, a lockup latch and a segment of the
  top's flops, and leaves at `scan_out[k]`. The 16 chains hold 2,120 to
  2,122 flops, so a load takes 2,122 shift cycles (21.2 us at 100 MHz),
  against one chain of 33,943 flops (339 us) in release 1.1. The chains
  are listed in section 9.1 of `doc/integration.rst`.
- Behaviour: none changed since release 1.1. The held relaxed candidate of
  release 1.1 is now part of the RTL (`rob_bank_tags`), with the held
  candidate and line merge rules as RTL assertions that start after the
  first reset.
- Spare cells: groups of two NAND2, two NOR2, two INV, an AOI22, an OAI22, a
  buffer and a flop on a 25 um grid in each bank and a 30 um grid over the
  top, for metal-only changes (section 9.3 of `doc/integration.rst`).

`make signoff` on a clean clone of `975c566` with an empty HOME (run R25,
record `runs/r25-release-2.0.rst`) built both levels from the RTL, closed
the top in two timing rounds, and gave `SIGNOFF PASS rob_bank: 28 passed`
and `SIGNOFF PASS rob_top: 29 passed` with every own check passing
(`signoff: every step passed`). `signoff run --release` on the same build,
each level with its own output folder and the lock compared, passed on both
configurations. `make handoff` built the integrator's views on it and their
checks passed. `make check-cases` showed every own check failing on its bad
input but the hand-off check, whose bad model had gone stale with the scan
bus; commit `369407b` mends that case (no view or layout changes), and the
hand-off check then fails on all three of its bad inputs. Runs R23 (commit `7b5dd25`) and R24 (commit `11c5a1c`) built
the same layouts and signed both levels off too; R23 failed four own checks
and R24 the hand-off check, for the causes given in the record.

The table below gives the targets of the specification against the figures
of run R25, commit `975c566`. Figures that rest on the typical-only timing
view of the tag context SRAMs or on the SRAM power of the configuration are
estimates, as sign-off notes.

| Target | Limit | Measured in R25, commit `975c566` | State |
|---|---|---|---|
| Scan chains | 4 in the bank within one flop, 16 at the top within 1%, longest at most 2,150 flops | bank 1,526 to 1,527; top 2,120 to 2,122 (spread 0.09%), each through one lockup latch; 2,122 shift cycles a load, 21.2 us at 100 MHz (release 1.1: 33,943, 339 us) | closed |
| Spare cells | a group within about 20 um of every cell | bank 25 groups (275 cells), every cell within 19.1 um; top 62 groups (682 cells), within 21.9 um | closed |
| Wait of a ready relaxed line | bounded: 255 grants of its bank, 5,119 in all; the bench holds 517 lines at the host port | longest 144 over the bench's runs (`bench_max_relaxed_wait_grants`), 5 in `relaxed_hold` (release 1.0's picker: BENCH FAIL at 518) | closed |
| Fabric clock at SS, rob_bank | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +38.8 ps, hold +8.4 ps at FF, both modes | closed |
| Fabric clock at SS, rob_top | 1.0 ns, release margin 10 ps setup, 5 ps hold | setup +12.6 ps over every end but the 16 lockup latches, which borrow (sign-off reads 0.0 ps there, with at least 266 ps of borrow left); hold +9.3 ps at FF, both modes | closed |
| Flat timing, func, shift and scan_enable modes, SS and FF | 10 ps setup, 5 ps hold | 18 of 18 runs pass; worst setup +12.5 ps (top and flat, func SS), worst hold +8.4 ps (bank and flat, FF); port budgets from the top's own registers (see below) | closed |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 79.5 ps at SS and 66.2 ps at TT on top buffer inputs; 40.8 ps at TT at the registers in sign-off | closed |
| Sustained line rate | 64 GB/s | 64.00 GB/s (bench `workload`) | closed |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles (bench `latency`) | closed |
| SLVT share | 25% of cells | rob_bank 7.3%, rob_top 9.8% | closed |
| Static IR drop, rob_bank alone | 0.6% | 0.44% | closed |
| Static IR drop, rob_top | 1.8% | 1.62% from the 48 bumps | closed |
| Static IR drop at 1.25 x peak, each instance | 3%, release aim 2.7% | worst 2.86% (u_bank2 VDD and u_bank3 VSS) | within the limit, aim missed (section 8.4 of `doc/plan.rst`) |
| Power | none set | rob_bank 39.18 mW, rob_top 201.46 mW with its four banks, at TT | figure only |
| Die area | rob_bank 18,950 um2, rob_top 138,240 um2 | 18,943 um2 and 138,233 um2 | closed |
| Partition starting utilization | 53% | 53.6% at the floorplan, 58.9% final | closed |
| rob_bank cells | about 24,000 | 21,395 synthesized; 27,591 placed, of which 275 spares | closed |
| rob_top cells | about 17,000 | 35,173 synthesized; 62,050 placed, of which 682 spares | over the estimate, see below |
| Cells placed in all | about 113,000 | 172,414 (top and four partitions), of which 1,782 spares | over the estimate, see below |
| DRC and LVS | clean | clean at both levels (DRC on sign-off's sample of windows) | closed |
| MBIST of every SRAM over AHB-Lite | passes | passes in simulation of both final netlists | closed |
| Control outputs known after reset | all | 12 of 12, RTL and final netlist | closed |
| Coverage, lines and branches, bench alone | 90% | 99.2% and 99.2% (rob_bank), 99.8% and 99.4% (rob_top) | closed |
| Mutants, bench alone | 85% of 30, 70% of 20 | 90% and 85% (rob_bank), 96.7% and 95% (rob_top) | closed |
| Hand-off views and their checks | build from a clean checkout, checks pass | abstract and models held to the layout and netlist; models in static timing within 5 ps of flat timing at SS, TT and FF at every port but `rst_n` (worst 4.19 ps, `scan_in[4]` at SS), after each input arc is set to the top's own timing (see below) | closed |

The top's 62,050 placed cells by origin (run R25, `runs/r25/cell-origins.txt`):
34,599 from synthesis, 36 scan cells (the 16 lockup latches, their four
clock buffers and 16 scan output buffers), 588 clock tree, 2,767 design
repair, 6,321 timing repair, 15,255 hold pads, 1,802 from the two timing
rounds and 682 spares. The growth of 26,877 cells over the 35,173
synthesized comes mostly from hold pads (57%), timing repair (24%) and
design repair (10%). Release 1.1's top grew from 35,006 synthesized to
60,737 placed cells, with the same three largest sources: hold pads 16,533
(64%), timing repair 6,307 (25%) and design repair 2,816 (11%). The top
holds 9,519 scan flops even at the smallest NUM_DOMAINS, because the output
queue and host line register, the link FIFOs, the free and complete vectors
and the register port do not shrink with the domains, so with their
multiplexers, scan and repair it comes to about twice the 17,000 cells of
the first estimate. The spares are counted apart in every cell figure above.

Open or weak at the release, each with its place in the records:

- The IR aim of 2.7% at the bank instances is missed (2.86%, limit 3%),
  as in release 1.1 (section 8.4 of `doc/plan.rst`).
- Two mutant survivors keep their reasons in `signoff/pending`: an MBIST
  gate of a bank's read that the top never exercises (rob_bank 99) and an
  inverted MBIST address bit that only permutes the March C- order
  (rob_top 15).
- Sign-off's setup figure of the top reads 0.0 ps, at the 16 lockup
  latches, whose D paths borrow as a latch open while `clk` is high does.
  The margins are taken over the other ends (+12.6 ps), and flat timing
  holds the borrow left in the latches (at least 266 ps at SS).
- Flat timing counts the port budgets from the top's own registers, as
  sign-off does at the top and as the hand-off constraints do. Counted from
  the mean of the whole design, as release 1.1's check did, the paths from
  `ahb_hwdata` into the register port read 0.2 ps of hold at SS and 2.7 ps
  at FF (run R23); the top's setup margin on the same paths leaves no room
  to pad them for both references (section 13.5 of `doc/plan.rst`).
- The top's timing models are written by the layout tool and then each
  input arc is set to the top's own timing, because the model writer
  leaves out the full adder's output-to-output arc (up to 30.2 ps at
  `link2_valid`). A 7.2 ps excess at `ahb_haddr[2]` and `[3]` has no cause
  found. The resolved hand-off constraints pick their reference pin at SS
  only, as in release 1.1.
- The bench's wait limit of 517 lines rests on two assumptions that the
  host port cannot show (section 12.3 of `doc/plan.rst`). Release 2.0's
  bench check of reset fails on some four-state runs that start from random
  register values, since it drives `rst_n` low from time 0 and the pin then
  has no falling edge; sign-off's runs pass, and release 2.1's bench fixes
  the start (section 11 of `doc/integration.rst`).
- The cut retire model decides at two banks of two tags; its liveness is
  weaker than the pipeline model's, and runs at eight tags were stopped
  undecided (section 3 of `doc/models.rst`).
- DRC ran on sign-off's sample of windows (42 of the bank's 208, 288 of the
  top's 1,440), and sign-off does not judge 17 rules that stock blocks
  break too. The SRAMs are empty cells in the GDS, since the kit ships no
  layout for them.
- `runs/signoff.csv` still holds the rows of release 1.1's ECO
  configurations, which sign-off's record does not remove.

The layout pictures, the spare maps, the congestion map and the IR maps of
both levels are in `doc/images/`, and the IR maps of each bank instance in
`doc/images/instances/`, all from run R25. The verdict lines of the sign-off
runs and the own checks are kept in `runs/r25/`.

![rob_bank placement with its straps, SRAMs and pins](doc/images/rob_bank_floorplan.png)

Releases 1.1 (commit `6df585c`, run R22, record `runs/r22-release-1.1.rst`)
and 1.0 (commit `a64559f`, run R18, record `runs/r18-release-1.0.rst`) are
rebuilt by `make signoff` on a clean clone of their own commits.

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (versions, and which tool runs each step), OpenROAD,
KLayout, Verilator and, for `make model`, Debian's `rumur`. The test
command that CI runs is

    make ci

which runs the lock, design and bench checks of both level configurations
(with coverage and the mutant bars) and of release 2.1's configuration, lays
out rob_bank through global placement, proves that netlist equal to the
RTL, runs the early sign-off of each level, and holds the placed bank to its
floorplan, its four scan chains and its scan pin edge. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels of release 2.0 from a clean checkout to GDS, the top's timing rounds until sign-off timing keeps 10 ps of setup and 5 ps of hold, both whole sign-off runs and every own check; then release 2.1's ECO of the top on that layout (after the digest check), its whole sign-off run and every own check on it, listing every miss (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco-top`, `make eco-checks`, `make eco-bench` | release 2.1's ECO database and GDS alone, the own checks on it, and the lock, design and bench checks of its configuration |
| `make handoff` | the integrator's views of rob_top under `build/handoff` (GDS, abstract, Liberty per corner, netlists, SPEF, SDC), from release 2.1's ECO database (`HANDOFF_TOP_RUN=rob_top` gives release 2.0's), with each input arc of the models set to the top's own timing, held to the layout and to flat timing by their own check |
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
| `make diagnosis DIAG_MAKE_LOG=...` | hold pads, clock tree, repair cells and power of release 2.0's top, with two pictures, under `build/diagnosis`; the make log names every timing round's pads |
| `make check-cases` | shows every own check failing on its bad input |

Earlier releases are rebuilt from their own commits: `make signoff` on a
clean clone of `975c566` builds and signs off release 2.0, on a clean clone
of `6df585c` release 1.1, and on a clean clone of `a64559f` release 1.0.
Release 2.0 is also built and signed off by `make signoff` at the head,
whose `rtl/` is release 2.0's and whose `tb/` is release 2.0's bench with
the tests of run R29.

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
