include = ["signoff/kpm_top.limits.toml", "signoff/kpm_top.sources.toml"]
design = "designs/kpm_top.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/kpm_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kpm_top/$variant/$stage.odb"
gds = "build/flow/results/asap7/kpm_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpm_top.shift.sdc"]

# Port budgets beyond the locked functional ones
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "kpm_tile"
lef = "build/flow/results/asap7/kpm_tile/eco/kpm_tile.lef"
gds = "build/flow/results/asap7/kpm_tile/eco/6_final.gds"
# The top is timed by the tile's hand-off Liberty, with setup and hold
# tables over clock and data slews (make views, flow target tile-tables),
# the model that the views give to integration
lib = { slow = "build/flow/results/asap7/kpm_tile/eco/kpm_tile_slow.tables.lib", typical = "build/flow/results/asap7/kpm_tile/eco/kpm_tile_typical.tables.lib", fast = "build/flow/results/asap7/kpm_tile/eco/kpm_tile_fast.tables.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Clock-domain crossings: the two FIFOs and the reset sequencing
[[crossing]]
scheme = "synchroniser"
from = ["u_axis_in.u_fifo.write_gray", "u_axis_in.u_fifo.read_gray", "u_axis_out.u_fifo.write_gray", "u_axis_out.u_fifo.read_gray"]
gated_by = ["u_axis_in.state[0]", "u_axis_in.state[1]", "u_axis_in.core_reset_n"]
reason = "Gray-coded FIFO pointers; synthesis merges the top bit of the Gray code with the equal top bit of the binary count. The reset handshake clears each FIFO end and its pointer synchronizer: the fabric side by its state, the compute side by the compute reset register"

[[crossing]]
scheme = "qualified"
from = ["u_axis_in.u_fifo.memory", "u_axis_out.u_fifo.memory"]
reason = "FIFO words, written before the write pointer that covers them is synchronized into the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_axis_in.core_up", "u_axis_in.state[1]"]
reason = "reset handshake levels between the domains: the fabric side's hold request and the compute side's acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_axis_in.u_core_reset_sync.data_out"]
modes = ["func"]
reason = "the synchronized compute reset request clears the handshake synchronizer that carries it into the fabric domain"
