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

STATUS_TABLE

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
