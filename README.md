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

<img src="doc/images/rob_top.png" width="420" alt="rob_top of run R39, routed, with its four partitions">

## Results

Release 2.2 is commit `804f70d`, run R39 (record `runs/r39-release-2.2.rst`):
`make signoff` on a clean clone with an empty HOME, `signoff run
--release` of both levels, `make handoff`, `make datasheet-check` and
`make check-cases`, all on that one build. Run R40 repeated each of these
on a clean clone of commit `11fa428`, whose bench also holds the retire
grant to its round robin, with R39's figures (record
`runs/r40-grant-round-robin.rst`).

| Target | Limit | Run R39 | State |
|---|---|---|---|
| Sign-off, rob_top and rob_bank | SIGNOFF PASS | PASS, 29 and 28 checks; release runs PASS, 30 and 29 | met |
| Fabric clock at SS, rob_top | 1.0 ns, margin 10 ps setup, 5 ps hold | +10.7 ps over every end but the 16 lockup latches, +9.3 ps hold at FF | met |
| Fabric clock at SS, rob_bank | the same | +41.1 ps, +8.2 ps at FF | met |
| Flat timing, func, shift and scan_enable, SS and FF | 10 ps setup, 5 ps hold | 18 of 18, worst +10.6 ps setup, +8.2 ps hold | met |
| Port skew of the port registers | 50 ps | 43.6 ps at SS | met |
| Clock-path transition | 80 ps at every corner (60 ps at TT in sign-off) | 75.6 ps at SS (top), 62.3 ps (partition); 40.8 ps at TT in sign-off | met |
| Strict latency, last beat to host handshake | 11 cycles | 10 cycles | met |
| Retire grant | one cycle | one cycle | met |
| Sustained line rate | 64 GB/s | 64.00 GB/s | met |
| Register port | no wait state once the logic runs; a transfer at edge 2 of a release held, completed at edge 4 | as specified (`regs`, `reset`, `bist_status`) | met |
| Static IR drop | rob_bank 0.6%, rob_top 1.8%, each instance at 1.25 x peak 3% (aim 2.7%) | 0.25%, 1.64%, worst instance 2.62% | met |
| SLVT share | 25% of cells | rob_bank 7.7%, rob_top 7.5% | met |
| Scan chains | 16 at the top within 1%, at most 2,150 flops | 2,122 to 2,124 | met |
| Spare cells | a group within about 20 um of every cell | 19.0 um (partition), 21.0 um (top, 72 groups) | met |
| Hand-off models against flat timing | 5 ps at every port and corner | worst 1.57 ps (`scan_in[12]`, SS) | met |
| Coverage, bench alone | 90% of lines and branches | rob_top 99.6% and 99.1%, rob_bank 99.2% and 99.2% | met |
| Mutants, bench alone | 85% of 30, 70% of 20 | rob_top 28 and 18, rob_bank 29 and 19 | met |
| Cells | rob_bank about 24,000, rob_top about 17,000 | 21,609 and 35,010 synthesized | top over its estimate |
| Power at TT | none set | rob_top 204.3 mW with its partitions | figure |

Still open or weak (rows in `signoff/pending` where sign-off judges them):

- Mutants 26 and 107 survive sign-off's draw at the top although the bench
  fails on each applied by hand (cause not found); 111, in the tag
  context's MBIST element counter, has no test.
- The top's layout closes on partition views timed on the layout tool's
  own extraction, and sign-off judges it with views timed on OpenRCX's;
  laid out on the latter, the top missed its setup margin (run R38). Each
  partition's `scan_in[0]` still drives two INVx1 on a long wire.
- The top keeps +10.7 ps of setup and flat timing +10.6 ps, just over the
  10 ps margin.
- The error counters' saturation is not reached by the bench; the write
  buffer bound of the tag context is argued, not modelled; the bench checks
  the ready outputs from edge 12 of a release, not edge 8.
- An address phase at the first edge of a release is not held, so no
  transfer may start before edge 2 (`doc/interface.rst`, section 8.3).
- DRC runs on sign-off's sample of windows; the SRAMs are empty cells in
  the GDS with typical timing only.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (versions, and which tool runs each step), with
OpenROAD, KLayout and Verilator. CI runs

    make ci

`make signoff` builds both levels from the RTL to GDS and runs both
sign-offs and every own check; `make handoff` builds the integrator's
views; `make check-cases` shows every own check failing on a bad input.
The Makefile lists the other targets.

Earlier releases are rebuilt by `make signoff` on a clean clone of their
commits (`runs/runs.rst`). Release 2.1's metal-only ECO stays in the tree
outside the build and CI (`eco/`, `eco/eco.mk`,
`flow/rob_top/eco_spares.tcl`, `signoff/rob_top-eco2.toml` and
`designs/rob_top-eco2.json`); it runs at commit `8214873`.

Documents: `doc/plan.rst` (specification), `doc/interface.rst`,
`doc/integration.rst` (datasheet), `doc/design_review.rst`,
`doc/models.rst`, and `runs/` for the run records.
