# Ebinor-KPM

Ebinor-KPM is the keypoint matcher of an AR headset vision SoC, hardened
on ASAP7 at 1 GHz. It takes two sets of up to 256 keypoints as 64-byte
INT8 descriptors on a 128-bit AXI4-Stream input, runs four attention
layers (self, cross, self, cross) with feed-forward stages, a final
projection, a dual softmax over the 256 x 256 score matrix and a
mutual-maximum check, and sends up to 64 matches in confidence order on a
64-bit AXI4-Stream output. The block is a top level, `kpm_top`, with eight
copies of one hardened tile, `kpm_tile` (16 multiply lanes with two slots
each), and 18 `fakeram7_256x256` memories.

![kpm_top, trial n21 routed in detail (commit 355f5fd RTL, flow of commit f9ca465): tiles about the spine, memory bands north and south](runs/pictures/kpm_top_n21_small.png)

## Status

The design is **not signed off**. `kpm_tile` is routed and signed off:
rebuilt from the committed files on 2026-12-24 (flow of commit 9b65800),
its whole `signoff` run gave `SIGNOFF PASS` with +1.6 ps setup and
+6.9 ps hold. `kpm_top` was routed, filled and streamed to GDS once
(flow of commit c1a5d47), and that run's whole `signoff` run gave
`SIGNOFF FAIL` (`runs/top_signoff.rst`). The top is being rebuilt with
the fixes of those misses (`runs/top_rebuild.rst`), and no rebuild is
signed off yet.

- **Trial n21** (RTL of commit 355f5fd, mirrored `u_kv1` and `u_kv5`,
  clock gates cloned for groups of 30 um, flow of commit f9ca465) is the
  first rebuild routed in detail with no marker left: 35,296, 4,862,
  2,533 and 80 markers after its first four passes, then 10, 8, 8 and 0
  (2 h 45 min on eight threads). Its ECO, timed by its own extraction,
  took setup from -85.6 to -21.0 ps at SS and hold from -15.4 to
  +5.0 ps at FF. Its sign-off run had not been made at this commit.
- The router's guide-box passes, which start once fewer than 100 markers
  remain, peaked at 46.1 GB on the 47 GB machine; on twelve threads the
  same pass was killed for lack of memory. The top's detailed route runs
  on eight threads and must run alone.
- `make signoff` resumes a kept build folder in a later session: each
  source file takes back the date of its content (`scripts/restamp.py`),
  and steps that passed on the same sources are passed over.
- Run k (placement of run h, flow of commit 60b3cf2) was the first rebuild
  routed in detail: 81 markers after iteration index 13 (2 h 18 min on
  12 threads, 36.4 GB), all at the spine-facing pin edges of `u_tile1` and
  `u_tile5`; it was filled and streamed to GDS. Its ECO, timed by its own
  extraction (`flow/scripts/eco_top.tcl`), read setup -68.0 ps at SS and
  hold -38.6 ps at FF before its swaps, and -47.3 ps and -18.9 ps after
  them; sign-off's slack check on the ECO'd top read -47.3 ps and
  -17.5 ps. Its whole sign-off run is recorded in `runs/top_rebuild.rst`.
- Trials t1 to t6 rebuilt the tree on run n2's placement
  (`runs/top_rebuild.rst`): the hold repair may use the HB delay cells,
  the scan chains are threaded again by clock leaf after the tree, and the
  memories are clocked ahead of their writers by taking delay buffers out
  of their branches (commit fccc57c). The tree's hold cells fell from
  13,026 to about 3,500. Trial t6 also dropped the repair of clock nets
  over 60 um, which trials n6a to n6e showed breaks the clock slew limit,
  and it is back.
- Two RTL causes of setup misses were fixed: the sequencer registers its
  compare of the column entry's row tag a cycle early (commit 436f2c9,
  asserted and checked by `tests/equiv/column_tag.sh`), which takes the
  one-cycle path from the feeder through the sequencer into `u_recip`
  (906 ps of logic at SS) apart; and the four copies of the state
  memories' write-data select, which synthesis had merged into one
  register since commit f545a74, are kept (commit 471b9a0).
- Run n5, synthesized and placed at commit 471b9a0 with the new tree,
  reads setup -18.5 ps at placement and -1.1 ps after the tree, with
  2,629 hold cells. Its global route cleared its overflow and its repair
  met setup (+0.04 ps) and hold with 304 more hold cells; after
  legalization one endpoint reads -4.5 ps. Its tree, built without the
  repair of clock nets over 60 um, leaves 114 clock pins over the 60 ps
  slew limit at TT on global-route parasitics (run k's: 4), so it is not
  routed further. Trial n6d (that repair and leaf clusters of 30 um) meets
  the limit on every clock pin with setup -36.4 ps after the tree and
  2,458 hold cells; the flow now takes its settings (run n7 below).
- Run k's 81 routing markers lay in the top 1 um of the middle tiles,
  where the top reached the tiles' M5 pins from M7 through an M6 strip
  that the tile's obstruction leaves open. Run n7 (current RTL, trial
  n6d's tree) obstructed M6 over each tile's pin strip at global route, so
  that the pins would be reached on M5 from the spine. Its global route
  had no overflow but missed setup by 43.5 ps at the early tag compare,
  on a path from `u_ds0` in the die's corner whose wire to the feeder
  takes 181.8 ps; `u_ds0`'s inputs miss too, so no skew of its clock
  closes both. It left 22 clock pins over 60 ps at TT. Its detailed route stopped converging
  at 4,145 markers, 4,144 of them M5 spacing to the tile's obstruction
  at every tile pin, and was stopped; the strips are reverted (commit
  da0ffa4).
- The ECO also swaps clock leaves for their twins of another threshold
  voltage where an endpoint gains and no worst or total slack gets worse:
  on run k's ECO variant setup went from -47.3 to -30.2 ps and hold from
  -18.9 to -14.1 ps by the ECO's own extraction (commit ad40887). The
  detailed router routes a read-back top again from scratch, so no
  post-route repair inserts cells.
- Run k's markers: halving the global router's M7 capacity beside the
  middle tiles' pin clusters (trials n9 and n10) left 626 to 648 units of
  overflow, since the lane buses must cross the pin edge there. 152 of the
  tile's 261 pins stand at 0.144 um from tile x 56 to 80 um, where the
  west pin sides of `u_kv1` and `u_kv5` brought their buses. The two
  memories are now mirrored, so that their pins face east at tile x
  108.2 um (commit 057025f, review cases R46 to R50). Trial n15 takes this
  floorplan through global route, and only its detailed route can judge it.
- The input pair registers' paths to the state and weight memories' write
  data have three cycles in the functional constraints (commit 1cf1255),
  held by an assertion in `kpm_feeder` that `make pair-hold` runs and sees
  fire on a parser that takes a beat one cycle early. The column sums of
  the tile reduction are added in carry-select parts (commit 5a9d4d0),
  330 ps instead of a 540 ps ripple. With both, trial n13's tree reads
  setup -21.0 ps over 4 endpoints with 2,028 hold cells (run n6d's:
  -36.4 ps, 2,458). Its global route met setup (0.0 ps) and hold
  (+10.0 ps), the first rebuild of the current RTL to do so, but left 71
  clock pins over 60 ps at TT. Copies of two feeder selects beside the
  words that they switch take two more fan-out trees off the worst paths
  (commit 355f5fd).
- The TT slew misses lay on leaf nets of the feeder's gated groups, which
  spanned the memory bands' pin gaps and which the global router lays on
  M1 to M3. Trial n21 (commit 355f5fd on the mirrored floorplan) clones
  each clock gate for groups of at most 30 um (commit f9ca465): at global
  route it read setup -7.4 ps on one endpoint, hold +10.0 ps, no overflow
  and one clock pin over 60 ps at TT (64.0 ps). Routed in detail (first
  bullet), it has no clock pin over 60 ps at TT.
- The RTL changed six times since the freeze of commit 89d351a, each
  time for timing or electrical reasons, and the top bench passes bit for
  bit on each (`bench_frame_cycles` 1,218,580): commits f545a74, ece40ab
  (the match list's head cell folds its constant inputs, proved by
  `tests/equiv/match_head.sh`), a471eed (the column slot held in the
  feeder), 436f2c9, 471b9a0 and 5a9d4d0 (carry-select column sums).

Every known miss is listed in `signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| Function: every output bit equals the reference model | all top runs and 5 tile runs pass bit for bit | `signoff --only lock,design,bench`, CI at commit 471b9a0 |
| Frame pair at most 1,440,000 compute cycles at 16 lanes | 1,218,580 (`FIGURE frame_cycles`, workload run) | top bench, commit 5d47856 |
| Planned size: tile 26,000 cells, top about 90,000 (bars twice that) | tile 44,653; top 93,473 after synthesis with the kept flip-flops | `runs/tile_lanes.rst`, `runs/top_rebuild.rst` (commit 904945c) |
| Tile: 2:1 at 62%, pins on one long edge, M1 to M6 | 135.216 x 67.500 um (9,127 um2), 62.4% at the start and 67.4% routed, all pins on the north edge in lane order | `runs/tile_place.rst`, `runs/tile_route.rst` |
| Top: 1.3:1, streams on the west edge, channels at most 10 um | 584.064 x 449.280 um (262,408 um2), channels 8.64 um, all ports west; rows at each memory's pin side and in the band gaps, none in the tile rows | `runs/top_floorplan.rst`, `runs/top_rebuild.rst` |
| Compute clock 1 GHz at SS 0.63 V, 5% OCV, 40 ps setup uncertainty | tile +1.6 ps (sign-off of the rebuilt tile, flow of commit 9b65800); top, first run: -70.1 ps (sign-off, 99 memory data pins); rebuild run h at its clock tree: -0.96 ps (placement estimate, commit 3cc8495; run b had -63.7 ps on the state memories' write data, fixed by commit f545a74, whose copies synthesis merged until commit 471b9a0); run n5 at its clock tree: -1.1 ps (placement estimate, commit 471b9a0); run k routed, own extraction: -68.0 ps before its ECO, -47.3 ps after; run n13 at global route (commit 5a9d4d0): 0.0 ps; trial n21 at global route (commit 355f5fd, flow of commit f9ca465): -7.4 ps on one endpoint; trial n21 routed, own extraction: -85.6 ps before its ECO, -21.0 ps after, and sign-off's slack check on it -21.0 ps over 19 endpoints with hold met | `runs/tile_route.rst`, `runs/top_signoff.rst`, `runs/top_rebuild.rst` |
| Hold at FF, 8 ps uncertainty | tile +6.9 ps (sign-off of the rebuilt tile); top, first run: -15.1 ps (sign-off, 104 memory pins); rebuild run h at its clock tree: +10.0 ps after 10,796 hold buffers (16,165 in the first run), most of them at the memories' inputs; run m4 at its clock tree: +10.0 ps after 7,520; run n5 at its clock tree (commit 471b9a0): +10.0 ps after 2,629 HB4xp67 cells; run k routed, own extraction: -38.6 ps before its ECO, -18.9 ps after; runs n13 and n21 at global route: +10.0 ps; trial n21 routed, own extraction: -15.4 ps before its ECO, +5.0 ps after | as above, `runs/top_rebuild.rst` |
| Accumulate loop meets setup in every lane, no exception | worst +172.4 ps over 16 lanes (rebuilt tile, `make check-acc-loop`) | `runs/top_rebuild.rst` |
| SLVT at most 35% of cells | tile 23.3% of 48,900 cells (rebuilt tile after its ECO); top 9.9% (first run, `make check-slvt`); rebuild run h 15.7% at placement | `runs/top_rebuild.rst` |
| Clock skew and insertion | tile: 32 ps skew, 209 ps latency at SS (sign-off); top, first run (flat, FF): memories 60 ps from the registers against 30 (`make check-skew` fails); rebuild run e at its clock tree, SS, placement parasitics: top registers of `core_clk` 580 to 746 ps (mean 656), memories 625 to 713 ps (mean 675), tile clock pins 381 to 468 ps with about 200 ps inside; rebuild run m4 at its clock tree (SS, placement parasitics, clock wires on M5): spine leaves 741 to 821 ps (mean 783), band leaves 744 to 858 ps (means 797 and 807), memories 775 to 837 ps, tile clock pins 596 to 618 ps | `runs/top_signoff.rst`, `runs/top_rebuild.rst` |
| Clock slew at most 60 ps at TT | top, first run: 173 ps on 115 pins, caused by memory clock pins joined to register leaves; the rebuild drives each memory and each tile from its own buffer: at SS on placement parasitics, memory clock pins 61.6 ps (run e) and tile clock pins 29.3 to 31.4 ps (run d); at TT on global-route parasitics (probe, not the check): run n13 71 pins over 60 ps (up to 157.0 ps), trial n21 with its clock gates cloned 1 pin (64.0 ps); trial n21 routed, after its ECO: none, and sign-off's clocks check passes every item on it (17 items, the 18th only asking that the pending row go) | `runs/top_rebuild.rst` |
| IR drop 1% tile, 2% top, 3% together | tile 0.40% (sign-off); top, first run: 22.8% and 22.1%; rebuilt grid on the rebuild's floorplan: 1.49% VDD and 1.38% VSS (OpenROAD's analysis, first run's currents, not yet routed) | `runs/top_rebuild.rst` |
| Score read to column-sum register at most 7 cycles | 5, asserted in every lane of the eight tiles in each top bench run (`make score-latency` sees the assertion fire with one more spine register; CI at commit ad40887) | `doc/specification.rst`, `tests/equiv/score_latency.sh` |
| Scan shift through every chain | tile: 4 chains pass on the rebuilt tile; top, first run: 5 chains pass on the final netlist (Verilator) and on the global-route netlist (Icarus) | `runs/tile_scan.rst`, `runs/top_scan.rst` |
| No unknown control output after reset (four-state) | passes on the tile and the top RTL, and the fault case fails as it must (rerun at commit fb6e195) | `tests/reset4` |
| Coverage 90% of lines and branches | tile 100% and 100%; top 99.6% and 99.4% | `runs/top_bench.rst` |
| Mutants | tile 100%; top 30 of 30 and 16 of 20 in control; survivors 91, 94, 100 and 109 proved in `runs/top_bench.rst`, 9 set aside by `signoff` (CI at commit 3cc8495) | `runs/top_bench.rst` |
| Sign-off | tile: SIGNOFF PASS (rebuilt tile, 28 passed); top, first run: SIGNOFF FAIL (rtl, routing, ir, drc, lvs, slack, clocks, electrical); top, run k (checkout of commit 9d17a34, before its ECO): SIGNOFF FAIL, 17 passed (rtl and mutants among them), failed crossings, macros, grid, levels and record, open routing, ir, drc (10 markers, all at the routing markers), lvs, slack, clocks and electrical | `runs/top_signoff.rst`, `runs/top_rebuild.rst` |

The rebuilt tile's figures come from its RTL of commit 2e791dd and the
flow of commit 9b65800; the top's rebuild figures name their runs in
`runs/top_rebuild.rst`. Figures that rest on the memories' typical-only
timing view with a 10% derate are estimates.

Open work: the sign-off run of trial n21 after its ECO, and its setup
miss (-21.0 ps by the ECO's own extraction); the skew
within `u_feeder`'s registers (790.7 to 1,150.8 ps at SS in trial n21 at
global route); the skew judged flat at FF (`make check-skew`); the rtl
check on the final rebuild; the views of a routed rebuild and their
check; the whole `make signoff` from a clean checkout and the release;
review points R16, R23 to R27, R29 to R36, R37 to R45, R49 and R51 to
R54 where they say open.
CI (`.ci/run` in a clean clone with an empty HOME) passed in 16.7
minutes at commit 355f5fd, at commit eebd42a (23.7 minutes beside a
detailed route on 12 threads) at commit eab541c (28.9 minutes beside
a detailed route and a tile build) and at commit 2874089 (19.7 minutes),
with `make test` running four targets at a
time beside the top's mutants (1,000 s on 11 jobs); the mutants left the
same four survivors as before (91, 94, 100 and 109), whose proofs are in
`runs/top_bench.rst`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, Python 3 with NumPy and docutils, `xvfb-run`
(Debian's xvfb, for `make pictures`), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test: model check, both levels' testbenches and mutants under `signoff --only`, the tile through global placement with its gates and checks, and the top's synthesis and floorplan with the floorplan check and early sign-off |
| `make tile`, `make top` | the physical flow of each level to GDS, with each level's ECO (threshold-voltage swaps on the routed database; the top's timed by its own extraction, `flow/scripts/eco_top.tcl`) and the tile's views |
| `make views` | the hand-off views of both levels into `build/views`; `make views-check` checks them and `make views-check-cases` shows each check failing on a bad input |
| `make checks` | the project's own checks: SLVT share, accumulate loop, utilization, flat timing in both modes at both corners, skew, combined IR drop, floorplan and scan check, scan shift simulation and four-state reset simulation; `make checks-cases` runs the bad inputs |
| `make signoff` | the whole rebuild from a clean checkout: both levels to GDS, the views, `signoff run` on both levels and `make checks`; run again on the same build folder, it passes over each step that passed on the same sources and resumes the flow at the first stage whose inputs changed in content (`scripts/restamp.py`) |
| `make docs` | the specification as HTML in `build/docs` |

`build/` holds every generated file and is never committed. The top's
stages run at fixed thread counts (four, and eight in detailed route),
since their results repeat exactly only at a fixed count. On twelve
threads the top's detailed route grew past the machine's 47 GB once its
markers fell below 100.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `models/` | behavioural model of `fakeram7_256x256` |
| `tb/` | testbenches of the top and the tile |
| `model/` | Python reference model, table and case generators |
| `tests/cases/` | generated frames and expected outputs (see `info.txt` of each) |
| `tests/scan/`, `tests/reset4/` | scan shift simulation, four-state reset simulation |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configurations and hooks of both levels |
| `scripts/` | floorplan and scan check, layout pictures, power feed points |
| `tests/sta/` | flat timing across the hierarchy |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |
