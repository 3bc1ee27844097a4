# ============================================================================
# ciu_slice.toml: sign-off configuration of the slice partition
# ============================================================================
include = "signoff/ciu_slice.limits.toml"
design  = "designs/ciu_slice.json"

[files]
synth = "build/ciu_slice/1_synth.v"
odb   = "build/ciu_slice/6_final.odb"
gds   = "build/ciu_slice/6_final.gds"

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Slice alone, ring input offered a new flit while one is held
[[extra_bench]]
top      = "ciu_slice_ring_tb"
files    = ["tb/ciu_slice_ring_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Modes
[[mode]]
name = "func"
sdc  = ["flow/ciu_slice.sdc", "flow/ciu_slice_budget.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/ciu_slice.sdc", "flow/ciu_slice_budget.sdc"]
vars = { MODE = "shift" }

# Port budgets of the partition, from the top's budgets and the floorplan
[[timing.port]]
name      = ["ring_*", "scan_in[11]", "scan_out[11]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan chains, stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# Clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.core_ready", "u_ring_node.request"]
reason = "two-flop synchronizers of the ring handshake: request into core_clk, acknowledge and core_ready into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "node_out_data"]
to     = ["reg_error", "reg_read_data", "u_dwrr.weight"]
reason = "the ring flit is held from the request until the synchronized acknowledge, and core registers load it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.error_hold", "u_ring_node.read_hold"]
to     = ["node_out_data", "u_ring_node.flit_error"]
reason = "the core side holds the response until the request falls, and the ring side loads it only on the synchronized acknowledge"

# Structure
[[allow]]
what   = "constant_output"
names  = ["egr_tenant[6]"]
reason = "48 tenants need six of the port's seven tenant bits; the top bit is 0"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice's clock gates take scan_en as their test enable; scan_mode is kept for the top's port list and reaches nothing in the slice"
