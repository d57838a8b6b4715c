# ============================================================================
# eqi_top_eco.toml
# Sign-off of the top level with the release 2.1 partition
# ============================================================================

# The bump feed points come from the power grid stage of the layout.
include = ["signoff/eqi_top.limits.toml", "signoff/eqi_top_common.toml", "build/flow/eqi_top/power_sources.toml"]
name    = "eqi_top_eco"
design  = "eco/eqi_top.json"

[files]
synth = "build/flow/eqi_top/synth/eqi_top.v"
def   = "build/eco/eqi_top/final.def"
gds   = "build/eco/eqi_top/final.gds"

# ---------------------------------------------------------------- partition views
# The partition after its ECO.
[[macro]]
name   = "eqi_port"
lef    = "build/eco/eqi_port/abstract/eqi_port.lef"
gds    = "build/eco/eqi_port/final.gds"
lib    = { slow = "build/eco/eqi_port/abstract/eqi_port_ss.lib", typical = "build/eco/eqi_port/abstract/eqi_port_tt.lib", fast = "build/eco/eqi_port/abstract/eqi_port_ff.lib" }
report = "build/signoff/eqi_port_eco/report.json"

# ---------------------------------------------------------------- speed grade
[[goal]]
figure = "period_core_clk_ns"
max    = 1.000

[[goal]]
figure = "bench_desc_rate_mdps"
min    = 1000

# ---------------------------------------------------------------- frozen layout
# The top already drives every partition's flush pin from its input
# register, so its own layout is release 2.0.1's: netlist, cells and every
# wire, via and fill shape on all layers.
[frozen]
start  = "build/flow/eqi_top/final.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 changes only the partition; the top is release 2.0.1's layout"

# ---------------------------------------------------------------- ECO targets
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
