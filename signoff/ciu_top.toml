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
