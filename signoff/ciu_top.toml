# ============================================================================
# ciu_top.toml: sign-off configuration of the top level
# ============================================================================
include = "signoff/ciu_top.limits.toml"
design  = "designs/ciu_top.json"

[files]
synth = "build/ciu_top/1_synth.v"
odb   = "build/ciu_top/6_final.odb"
gds   = "build/ciu_top/6_final.gds"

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

# Hardened slice
[[macro]]
name = "ciu_slice"
lef  = "build/ciu_slice/ciu_slice.lef"
gds  = "build/ciu_slice/6_final.gds"
lib  = { slow = "build/ciu_slice/ciu_slice_SS.lib", typical = "build/ciu_slice/ciu_slice_TT.lib", fast = "build/ciu_slice/ciu_slice_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["flow/ciu_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/ciu_top.sdc"]
vars = { MODE = "shift" }

# Scan ports outside shift: held still, so no data crosses them; the outside
# takes a nominal 0.1 ns so that the paths are timed against a budget above zero
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan chains, stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# Structure: port bits that the interface leaves unused
[[allow]]
what   = "constant_output"
names  = ["egr_tenant[6]", "egr_tenant[13]", "egr_tenant[20]", "egr_tenant[27]", "egr_tenant[34]", "egr_tenant[41]", "egr_tenant[48]", "egr_tenant[55]"]
reason = "48 tenants need six of each slice's seven egress tenant bits; bit 7k+6 of slice k's field is tied to 0 (Sanukite-CIU Ports and Registers, section 2)"

[[allow]]
what   = "unread_input"
names  = ["cpl_header[11]", "cpl_header[12]", "cpl_header[13]", "cpl_header[14]", "cpl_header[15]", "cpl_header[16]", "cpl_header[17]", "cpl_header[18]", "cpl_header[19]", "cpl_header[20]", "cpl_header[21]", "cpl_header[22]", "cpl_header[23]",
          "iss_record[25]", "iss_record[26]", "iss_record[27]", "iss_record[28]", "iss_record[29]", "iss_record[30]", "iss_record[31]"]
reason = "cpl_header bits 23 to 11 and the issue record's bits 31 to 25 are ignored (Sanukite-CIU Ports and Registers, sections 4.1 and 4.2)"

# Clock-domain crossings of the top's ring node and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.core_ready", "u_ring_node.request"]
reason = "two-flop synchronizers of the ring handshake: request into core_clk, acknowledge and core_ready into ring_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "core_rst_n is asynchronous and enters only through its two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous and enters only through its two-flop reset synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "link_data", "u_counters.half"]
to     = ["reg_error", "reg_read_data", "u_counters.holding"]
reason = "the ring flit is held from the request until the synchronized acknowledge, and the counter block loads these registers only on reg_valid, which follows the synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "outside shift the scan inputs are held still and scan_en = 0 deselects every scan input that they reach in the slices, which the top testbench asserts in every func run; the SDC takes the setup check off them in func (the chains to slice 7 run about 1 mm from the ports), which makes them asynchronous to the crossings check"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.error_hold", "u_ring_node.read_hold"]
to     = ["link_data", "u_ring_node.flit_error"]
reason = "the core side holds the response until the request falls, and the ring side loads it only on the synchronized acknowledge"
