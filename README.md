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

![kpm_top, release build of commit 0a3e9d1 routed in detail before its ECO, drawn by scripts/picture.tcl: tiles about the spine, memory bands north and south, streams on the west edge](runs/pictures/kpm_top_rel_small.png)

## Targets and results

The tile's figures come from its rebuild (RTL of commit 2e791dd, flow of
commit 9b65800); the release build of commit 0a3e9d1 rebuilt the same
tile with the same figures (setup +1.6 ps, hold +6.9 ps, 48,900 cells),
and its whole sign-off run passed. The top's come from trial n21 (RTL of commit 355f5fd,
flow of commit f9ca465, routed in detail and ECO'd, sign-off run without
drc) and trial n22 (RTL of commit d3e662d, flow of commit 321c930, routed
and ECO'd, sign-off's timing, lvs, routing and ir checks), as each row
names (`runs/top_rebuild.rst`). Figures that rest on the memories' typical-only timing view with a
10% derate are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Function: every output bit equals the reference model | all top runs and 5 tile runs pass bit for bit; gate-level simulation of trial n21 passes 14 of 14 | `signoff --only design,bench`, CI at commit 7d08a9e; trial n21's sign-off |
| Frame pair at most 1,440,000 compute cycles at 16 lanes | 1,218,580 (`FIGURE frame_cycles`, workload run) | top bench, commit 400380d |
| Planned size: tile 26,000 cells, top about 90,000 (bars twice that) | tile 44,653; top 91,295 after synthesis, 105,796 placed | `runs/tile_lanes.rst`, trial n21's sign-off (size passes) |
| Tile: 2:1 at 62%, pins on one long edge, M1 to M6 | 135.216 x 67.500 um (9,127 um2), 62.4% at the start and 67.4% routed, all pins on the north edge in lane order | `runs/tile_place.rst`, `runs/tile_route.rst` |
| Top: 1.3:1, streams on the west edge, channels at most 10 um | 584.064 x 449.280 um (262,408 um2), channels 8.64 um, all ports west; rows at each memory's pin side and in the band gaps, none in the tile rows | `runs/top_floorplan.rst`, `runs/top_rebuild.rst` |
| Compute clock 1 GHz at SS 0.63 V, 5% OCV, 40 ps setup uncertainty | tile +1.6 ps; top: trial n22 +7.5 ps after its ECO, met at every corner; trial n21 -21.0 ps over 19 endpoints (copy command to the word registers, fixed at commit d3e662d); first routed top -70.1 ps | tile sign-off; trials n22 and n21 sign-off; `runs/top_signoff.rst` |
| Hold at FF, 8 ps uncertainty | tile +6.9 ps; top: trial n22 -6.7 ps at one endpoint (`scan_in[3]` straight into `u_tile0`), every other met; trial n21 +3.0 ps, with 2,784 hold cells from the tree and 258 at global route (first run: 16,165) | as above |
| Accumulate loop meets setup in every lane, no exception | worst +172.4 ps over 16 lanes (rebuilt tile, `make check-acc-loop`) | `runs/top_rebuild.rst` |
| SLVT at most 35% of cells | tile 23.3% of 48,900 cells; top: trial n22 13.8% of 106,747 cells after its ECO (trial n21 15.4%) | `runs/top_rebuild.rst` |
| Clock skew and insertion | tile: 32 ps skew, 209 ps latency at SS; top: trial n21 latency 753 ps at SS, port skew 42 ps (sign-off's clocks check passes); the top's registers arrive from 0 to 1,055 ps at SS in flat timing, so `make check-skew` is open | sign-off; `tests/sta/run_flat.sh` |
| Clock slew at most 60 ps at TT | trial n21: 46.7 ps, every pin met; trial n22: one pin at 66.9 ps (`u_feeder/ctrl_drain[1]`, a register on a branch net, fixed at commit ae61ea6) (first run: 173 ps on 115 pins) | sign-off's clocks check |
| IR drop 1% tile, 2% top, 3% together | tile 0.40%; top: trial n22 1.05% on VDD and 1.05% on VSS (trial n21 1.47% on VDD); first run 22.8%; the combined figure (`make check-ir`) not run on a rebuild | sign-off |
| Score read to column-sum register at most 7 cycles | 5, asserted in every lane of the eight tiles in each top bench run (`make score-latency` sees the assertion fire with one more spine register) | `doc/specification.rst`, `tests/equiv/score_latency.sh` |
| Scan shift through every chain | tile: 4 chains pass on the rebuilt tile; top, first run: 5 chains pass on the final netlist (Verilator) and on the global-route netlist (Icarus) | `runs/tile_scan.rst`, `runs/top_scan.rst` |
| No unknown control output after reset (four-state) | passes on the tile RTL (commit fb6e195) and on the top RTL (commit 0a3e9d1; from commit d3e662d to then the top did not compile in Icarus), and the fault case fails as it must | `tests/reset4` |
| Coverage 90% of lines and branches | tile 100% and 100%; top 99.6% and 99.4% | `runs/top_bench.rst` |
| Mutants | tile 100%; top 30 of 30 and 16 of 20 in control; survivors 91, 94, 100 and 108 (109 before commit d3e662d) proved in `runs/top_bench.rst`, 9 set aside by `signoff` | CI at commit 7d08a9e |
| Sign-off | tile: SIGNOFF PASS (28 passed); top: trial n21 without drc: 15 checks pass, rtl fails, slack, electrical, ir, lvs and routing open; ECO'd again with the fixed ECO, lvs, drc and rtl pass; trial n22: lvs, routing and ir pass, slack, clocks and electrical open (below) | tile sign-off; `runs/top_rebuild.rst` |

## Status

The design is **not signed off**. `kpm_tile` is routed and signed off.
`kpm_top` has been routed with no marker and ECO'd in trials n21 and n22
and in the release build of commit ae61ea6, and none of them has passed
sign-off yet. Each run's figures, causes and fixes are in
`runs/top_rebuild.rst`.

- **Trial n22** (RTL of commit d3e662d, flow of commit 321c930), routed
  and ECO'd: sign-off reads setup met at every corner, hold -6.7 ps at
  one endpoint (`scan_in[3]` wired straight to a tile pin), one clock pin
  at 66.9 ps at TT, and 73 slew pins at SS on three nets, two of them
  byte selects of the broadcast multiplexer. Its lvs, routing and ir
  (1.05% on each rail) pass. `make views` builds every view, and the
  Liberty check fails on 17, 9 and 2 scan arcs into the tiles at slow,
  typical and fast.
- **Release build of commit ae61ea6** (register-on-branch step, broadcast
  register fixed in the spine, byte-select copies): routed with no marker
  in 2 h 22 min. Its ECO met setup (+1.8 ps at SS) and hold at FF
  (+3.2 ps) by its own extraction after three rounds of clock-path swaps
  on a south-band subtree that arrived about 250 ps late. Its build folder
  was lost before the ECO's final report, so it has no sign-off run.
- **Changes to the top since then**, each needing a new layout:
  - the input handshake offers `s_axis_tready` in RUN only while no
    compute reset is requested, so a compute reset asserted during an
    earlier reset's release no longer loses the beat offered meanwhile
    (commit 838ca6d, `make reset-release`, `runs/reset_release.rst`);
  - `kpm_top` stops elaboration at any LANES but 16, the value that its
    feeder, reduction and tiles are built at (commit 838ca6d,
    `make top-lanes`);
  - the flow repairs the core scan inputs' hold 60 ps early, to cover the
    shift mode's earlier mean clock arrival that sign-off counts the port
    budget from (commit a843698);
  - the feeder's copy registers are loaded one slice at a time, which
    Icarus Verilog reads, so the top's four-state reset simulation runs
    again; yosys proved the feeder equal before and after (commit 0a3e9d1).
- **Release build of commit 0a3e9d1.** `make signoff` in a clean clone
  with its own build folder passed its tile step (tile ECO: setup
  +1.6 ps, hold +4.8 ps, SLVT 23.3% of 48,900 cells; a whole sign-off run
  of that tile: SIGNOFF PASS) and built the top from synthesis on
  2026-12-26 from 16:33. At global route the top reads setup +0.85 ps at
  SS and hold +8.31 ps at FF with no overflow (108,392 cells, 961 hold
  cells from the tree and 41 from global route), by the flow's own
  figures. Routed in detail with no marker (2 h 33 min on eight
  threads, peak 32.4 GB). By the ECO's own extraction the routed top
  reads setup -32.9 ps at SS and hold -25.2 ps at FF in both modes
  before the ECO; the ECO, views and sign-off runs follow.

CI (`.ci/run` on a clean clone, empty HOME) passed at commit dbbeb7f in
23.1 minutes; later commits change records, documents and a testbench
comment.

Open: the top's ECO and sign-off from the release build (the ECO, which
now judges hold in four scenes, has not yet run on the top, and its run
time there is unknown), then
`signoff run --release` on both levels; the clock tree's late subtrees,
which the top's ECO mends by clock-path swaps rather than at their cause;
the skew within `u_feeder`'s registers and `make check-skew`; the top's
Liberty check on the scan arcs into the tiles, whose cause was the tile
model's single setup and hold figures at a sharp data edge: `make views`
now writes the tile's hand-off model with setup and hold tables over both
slews, which match the tile's flat timing within 0.56 ps on the release
build's routed tile, and the top's check on them waits for the routed top
(`doc/integration.rst`);
review points R16, R23 to R27, R29 to R36, R37 to R45, R49, R53 and R57
to R64 where they say open. Every known miss is listed in
`signoff/pending`.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, Python 3 with NumPy and docutils, `xvfb-run`
(Debian's xvfb, for `make pictures`), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test: model check, both levels' testbenches and mutants under `signoff --only`, the sequencer, latency and pair-hold assertions with their broken cases, the second-reset sweep and the lane-count elaboration, each also on its bad input, the tile through global placement with its gates and checks, and the top's synthesis and floorplan with the floorplan check and early sign-off |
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
