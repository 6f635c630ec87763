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

![kpm_top after placement: tiles about the spine, memory bands north and south](runs/pictures/kpm_top_place.png)

## Status

The design is **not signed off**. Both levels are placed at full size
from the RTL; neither has a clock tree, routing, GDS or a whole
`signoff` run yet. The RTL is not frozen. Every known miss is listed in
`signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| Function: every output bit equals the reference model | all 12 top runs and 5 tile runs pass bit for bit | `signoff --only lock,design,bench` on both levels, commit 89d351a |
| Frame pair at most 720,000 compute cycles at 32 lanes, 1,440,000 at 16 | 1,218,580 at 16 lanes (`FIGURE frame_cycles`, workload run); the locked goal is the 32-lane figure (listed in `signoff/pending`) | top bench, commit 89d351a |
| LANES from the first synthesis, nearer 26,000 cells | 84,405 cells at 32, 42,436 at 16: LANES = 16 | `runs/tile_lanes.rst` |
| Tile: 2:1 at 62%, pins on one long edge, M1 to M6 | 135.216 x 67.500 um, 62.4%, all pins on the north edge in lane order | `runs/tile_place.rst`, `scripts/check_floorplan.tcl` |
| Compute clock 1 GHz at SS 0.63 V, 5% OCV, 40 ps setup uncertainty | tile WNS -2.8 ps, TNS -22.7 ps; top WNS +4.6 ps, TNS 0; at detailed placement, ideal clocks | `runs/tile_scan.rst`, `runs/top_place.rst` |
| Accumulate loop meets setup in every lane, no exception | worst +193.5 ps over 16 lanes (placed) | `runs/tile_scan.rst` |
| SLVT at most 35% of cells | tile 18.6%, top 11.4% | `runs/tile_place.rst`, `runs/top_place.rst` |
| Top: 1.3:1, streams on the west edge, channels at most 10 um | 584.064 x 449.280 um, channels 8.64 um, all ports west | `runs/top_floorplan.rst` |
| Score read to column-sum register at most 7 cycles | 6 by the schedule; the tile's 4 asserted in the tile bench | `doc/schedule.rst`, `tb/kpm_tile_tb.sv` |
| Planned size 26,000 cells a tile, 18,000 at the top (bars 78,000 and 54,000) | tile 44,653, top 93,170 after synthesis: the top is over its bar | `runs/tile_lanes.rst`, `runs/top_place.rst` |
| Hold at FF, 8 ps uncertainty | not repaired yet (worst -0.5 ps in the tile before repair) | `runs/tile_place.rst` |
| IR drop 1% tile, 2% top | not run | |
| Scan shift through every chain | tile: 4 chains of 874 and 875 flops pass, and a cut chain fails as it must; top not run | `runs/tile_scan.rst` |
| No unknown control output after reset (four-state) | passes on the tile and the top RTL | `tests/reset4` |
| Mutants and coverage | tile: both pass, mutants in CI; top: not in CI (one draw had not finished after 80 minutes) | `signoff --only mutants,coverage` |
| Sign-off | not run as a whole at either level | |

The tile's placement figures come from its RTL as committed in 2e791dd,
unchanged since, placed with the scan stitch of the commit that adds
`runs/tile_scan.rst`, and the top's from the RTL of commit 89d351a. Both rest
on ideal clocks and placement parasitics, and the top's on the memories'
typical-only timing view with a 10% derate, so they are estimates.


Open work, in order: clock trees, routing and GDS at both levels with the
tile's routed views, a whole `signoff` run at each level, flat timing
across the hierarchy, IR drop, the top's scan shift simulation and
coverage, then RTL freeze. The top is over its size bar (93,170 cells
against 54,000), and the top's bench runs are too long for its mutants to
run in CI.

## Using the repository

You need the tools of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, Python 3 with NumPy and docutils, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | the CI test: model check, both levels' testbenches (and the tile's mutants) under `signoff --only`, the tile through global placement with its stage gate, floorplan check and early sign-off, and the top's synthesis with its early sign-off |
| `make tile`, `make top` | the physical flow of each level through placement |
| `make docs` | the specification as HTML in `build/docs` |

`build/` holds every generated file and is never committed.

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
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and pictures |
