# ============================================================================
# eqi_top.toml
# Sign-off configuration of the top level, release 1.2
# ============================================================================

# The bump feed points come from the power grid stage of the layout. The
# top's sources are release 1.1's, as make eco-tree patches them.
include = ["signoff/eqi_top.limits.toml", "signoff/eqi_top_common.toml", "build/flow/eqi_top/power_sources.toml"]
design  = "eco/eqi_top.json"

[files]
synth = "build/flow/eqi_top/synth/eqi_top.v"
def   = "build/flow/eqi_top/final.def"
gds   = "build/flow/eqi_top/final.gds"

# ---------------------------------------------------------------- partition views
# The partition is release 1.1's, after its ECO.
[[macro]]
name   = "eqi_port"
lef    = "build/eco/eqi_port/abstract/eqi_port.lef"
gds    = "build/eco/eqi_port/final.gds"
lib    = { slow = "build/eco/eqi_port/abstract/eqi_port_ss.lib", typical = "build/eco/eqi_port/abstract/eqi_port_tt.lib", fast = "build/eco/eqi_port/abstract/eqi_port_ff.lib" }
report = "build/signoff/eqi_port_eco/report.json"

# ---------------------------------------------------------------- release 1.2 targets
# The top's own cell area and its power at the workload may not grow over
# release 1.1's (run r07: 2,477.52 um2 and 462.19 mW).
[[goal]]
figure = "cell_area_um2"
max    = 2477.53

[[goal]]
figure = "power_mw"
max    = 462.20
