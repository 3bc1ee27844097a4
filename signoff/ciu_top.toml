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

# Scan ports outside shift: the budgets of the other ports of their clock
[[timing.port]]
name      = ["scan_in[11]", "scan_in[23]", "scan_in[35]", "scan_in[47]", "scan_in[59]", "scan_in[71]",
             "scan_in[83]", "scan_in[95]", "scan_in[103]", "scan_out[11]", "scan_out[23]", "scan_out[35]",
             "scan_out[47]", "scan_out[59]", "scan_out[71]", "scan_out[83]", "scan_out[95]", "scan_out[103]"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Scan chains, stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
