# ============================================================================
# eqi_top_eco.toml
# Sign-off of the top level with the release 1.1 partition
# ============================================================================

include = ["signoff/eqi_top.limits.toml", "signoff/eqi_top_common.toml", "build/flow/eqi_top/power_sources.toml"]
name    = "eqi_top_eco"
design  = "eco/eqi_top.json"

# The top's own layout is release 1.0's; only the partition's GDS differs.
[files]
synth = "build/flow/eqi_top/synth/eqi_top.v"
def   = "build/eco/eqi_top/final.def"
gds   = "build/eco/eqi_top/final.gds"

# ---------------------------------------------------------------- partition views
[[macro]]
name   = "eqi_port"
lef    = "build/eco/eqi_port/abstract/eqi_port.lef"
gds    = "build/eco/eqi_port/final.gds"
lib    = { slow = "build/eco/eqi_port/abstract/eqi_port_ss.lib", typical = "build/eco/eqi_port/abstract/eqi_port_tt.lib", fast = "build/eco/eqi_port/abstract/eqi_port_ff.lib" }
report = "build/signoff/eqi_port_eco/report.json"

# ---------------------------------------------------------------- frozen layout
[frozen]
start  = "build/flow/eqi_top/final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.1 changes only the partition; the top's layout is release 1.0's"

# ---------------------------------------------------------------- ECO targets
# The top's own layout is not touched.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
