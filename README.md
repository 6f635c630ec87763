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
commit 9b65800), which the release build rebuilt with the same figures.
The top's come from the release build: a clean clone of RTL commit
0a3e9d1, routed by the flow of that commit, ECO'd and viewed with the
flow of commit d8c74fc and signed off at commit 99ce35f
(`runs/top_rebuild.rst`, *Release build of commit 0a3e9d1: ECO and
sign-off*). Figures that rest on the memories'
typical-only timing view with a 10% derate are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Function: every output bit equals the reference model | all top runs and 5 tile runs pass bit for bit; gate-level simulation of the release build passes 14 of 14 | `signoff --only design,bench` in CI (commit c184a48); release build's sign-off |
| Frame pair at most 1,440,000 compute cycles at 16 lanes | 1,218,580 (`FIGURE frame_cycles`, workload run) | top bench, commit 400380d |
| Planned size: tile 26,000 cells, top about 90,000 (bars twice that) | tile 44,653 after synthesis, 48,900 routed; top 108,400 routed | `runs/tile_lanes.rst`, release build |
| Tile: 2:1 at 62%, pins on one long edge, M1 to M6 | 135.216 x 67.500 um (9,127 um2), 62.4% at the start and 67.0% routed, all pins on the north edge in lane order | `make check-utilization`, `runs/tile_route.rst` |
| Top: 1.3:1, streams on the west edge, channels at most 10 um | 584.064 x 449.280 um (262,408 um2), channels 8.64 um, all ports west; rows at each memory's pin side and in the band gaps, none in the tile rows | `runs/top_floorplan.rst`, `runs/top_rebuild.rst` |
| Compute clock 1 GHz at SS 0.63 V, 5% OCV, 40 ps setup uncertainty | tile +1.6 ps; top +9.3 ps; flat timing across the hierarchy +1.6 ps | sign-off; `make flat-func-slow` |
| Hold with 8 ps uncertainty, also met at FF | tile +6.9 ps; top +8.7 ps at SS and +4.3 ps at FF in both modes; flat timing +8.7 ps at SS, -1.5 ps at FF at one path into `u_tile4` | sign-off; `make flat-*` |
| Accumulate loop meets setup in every lane, no exception | worst +172.4 ps over 16 lanes | `make check-acc-loop` |
| SLVT at most 35% of cells | tile 23.3% of 48,900 cells; top 12.1% of 108,400 | `make check-slvt` |
| Clock skew and insertion | tile: 32 ps skew, 209 ps latency at SS; top: port registers within sign-off's bound (clocks check passes); across the hierarchy the top's registers arrive from 159 to 966 ps at SS and the tiles from 750 to 897 ps, and `make check-skew` fails (5 group pairs 30.3 to 37.3 ps apart, against 30 ps) | sign-off; `make check-skew` |
| Clock slew at most 60 ps at TT | top: every pin met (sign-off's clocks check, 16 of 16 items) | sign-off |
| IR drop 1% tile, 2% top, 3% together | tile 0.40%; top 1.50% on VDD and 1.37% on VSS; together at most 1.90% (VDD at `u_tile2`) | sign-off; `make check-ir` |
| Score read to column-sum register at most 7 cycles | 5, asserted in every lane of the eight tiles in each top bench run (`make score-latency` sees the assertion fire with one more spine register) | `doc/specification.rst`, `tests/equiv/score_latency.sh` |
| Scan shift through every chain | tile: 4 chains pass; top: 5 chains pass on the release build's final netlist (Verilator) | `make scan` |
| No unknown control output after reset (four-state) | passes on the tile and the top RTL, and the fault cases fail as they must | `make reset4`, `make reset4-cases` |
| Coverage 90% of lines and branches | tile 100% and 100%; top 99.6% and 99.4% | `runs/top_bench.rst` |
| Mutants | tile 100%; top 30 of 30 and 16 of 20 in control; survivors 91, 94, 100 and 108 proved in `runs/top_bench.rst`, 9 set aside by `signoff` | CI at commit c184a48 |
| Sign-off | tile: SIGNOFF PASS (28 passed); top: SIGNOFF FAIL, 27 passed (drc, lvs, routing, slack, clocks, ir, gatesim among them), rtl failed, electrical open (Status) | `signoff run`, release build |

## Status

The design is **not signed off**. `kpm_tile` is routed and signed off.
`kpm_top` is routed with no marker and ECO'd in the release build, whose
sign-off run ended `SIGNOFF FAIL kpm_top: 27 passed; failed: rtl; open:
electrical`. Each run's figures, causes and fixes are in
`runs/top_rebuild.rst`.

- **Release build.** `make signoff` in a clean clone with its own build
  folder rebuilt the tile (SIGNOFF PASS) and the top from synthesis
  (commit 0a3e9d1). The top's global route met setup and hold with no
  overflow, and its detailed route ended with no marker (2 h 33 min on
  eight threads). The ECO of commit d8c74fc swaps threshold voltages
  only, with the tiles timed by their table models: setup +9.3 ps at SS
  and hold +5.0 ps at FF by its own extraction, 97 cells to SLVT and 993
  one flavor slower.
- **Sign-off of this layout** (commit 99ce35f, `--record`, 1 h 45 min on
  14 cores, 2026-12-27): 27 checks passed, drc, lvs, routing, slack (42
  of 42 items, setup +9.3 ps at SS, hold +4.3 ps at FF), clocks, ir,
  gatesim, levels and mutants among them. Its figures are in
  `runs/signoff.csv`.
- **Open on this layout:**
  - 3 pins over the 320 ps slew limit at SS and 1 at TT, on long
    two-pin nets in `u_feeder` (sign-off's electrical check, pending
    row). A repeater ECO (`flow/scripts/eco_route_top.tcl`, `make -C
    flow top-eco-route` at commit 82bc94d) places a buffer halfway along
    each, but the detailed router reworked the whole die and had 598
    markers after two passes of over an hour each, so it is outside the
    build. Routing only the split nets, with the other wiring held, is
    the next approach.
  - Flat timing across the hierarchy: hold -1.5 ps at FF in both modes
    at one path, from `u_feeder/ctrl_op[13]` into `u_tile4` through the
    tile's input buffers, where the ECO read at least +5.0 ps with the
    tile's table model, which sign-off reads too.
  - `make check-skew`: the top's register groups and the tiles stand up
    to 37.3 ps apart (`core_clk.free` and `u_tile5`) against 30 ps, in 5
    pairs. Every leaf cluster is within 13.9 ps.
  - Sign-off's rtl check fails on the final netlist against the RTL:
    1,590 registers unmatched (the feeder's word copies and counters), 85
    on one side only (`ctrl_slot`, `kv_ce` and `kv_we`, named at the top
    in the RTL and inside `u_feeder` in the netlist), one differing and
    15 undecided. Its equiv check (final netlist against synthesis) and
    gatesim (14 of 14 gate-level runs) pass. The cause is not yet found.
    The check had no pending row when the run started, so the run ended
    `SIGNOFF FAIL`; the row is in `signoff/pending` now.
- **Changes that reached this layout**: the input handshake offers `s_axis_tready` in RUN
  only while no compute reset is requested (`make reset-release`); the
  top stops elaboration at any LANES but 16 (`make top-lanes`); the
  flow repairs the core scan inputs' hold 60 ps early; the feeder loads
  its copy registers a slice at a time; the top's ECO judges hold in
  both modes at both corners, may slow SLVT cells to LVT for hold, and
  reads the tiles' table models.

CI (`.ci/run` on a clean clone, empty HOME) passed at commit c184a48 in
20.3 minutes; the later commits change only this README.

Also open: the clock tree's late subtrees behind its wire repair, which
the ECO works around with threshold-voltage swaps rather than at their
cause; review points R16, R23 to R27, R29 to R36, R37 to R45, R49, R53
and R57 to R64 where they say open. Every known miss is listed in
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
