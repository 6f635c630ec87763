include = "signoff/kpm_tile.limits.toml"
design = "designs/kpm_tile.json"

[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/kpm_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kpm_tile/$variant/$stage.odb"
gds = "build/flow/results/asap7/kpm_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpm_tile.shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[[allow]]
what = "constant_output"
names = ["red_idx[4]"]
reason = "red_idx is five bits wide so that the tile's ports serve LANES = 32 too; at 16 lanes the maximum's lane index is below 16 and its top bit is 0"
