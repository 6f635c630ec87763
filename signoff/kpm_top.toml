include = "signoff/kpm_top.limits.toml"
design = "designs/kpm_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kpm_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kpm_top/base/6_final.odb"
gds = "build/flow/results/asap7/kpm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpm_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "kpm_tile"
lef = "build/flow/results/asap7/kpm_tile/base/kpm_tile.lef"
gds = "build/flow/results/asap7/kpm_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/kpm_tile/base/kpm_tile_slow.lib", fast = "build/flow/results/asap7/kpm_tile/base/kpm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
