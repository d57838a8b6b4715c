# ============================================================================
# eqi_top.toml
# Sign-off configuration of the top level
# ============================================================================

# The bump feed points come from the power grid stage of the layout.
include = ["signoff/eqi_top.limits.toml", "build/flow/eqi_top/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/eqi_top/synth/eqi_top.v"
def   = "build/flow/eqi_top/final.def"
gds   = "build/flow/eqi_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eqi_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eqi_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "eqi_port"
lef  = "build/flow/eqi_port/abstract/eqi_port.lef"
gds  = "build/flow/eqi_port/final.gds"
lib  = { slow = "build/flow/eqi_port/abstract/eqi_port_ss.lib", typical = "build/flow/eqi_port/abstract/eqi_port_tt.lib", fast = "build/flow/eqi_port/abstract/eqi_port_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
