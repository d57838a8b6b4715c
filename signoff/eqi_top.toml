# ============================================================================
# eqi_top.toml
# Sign-off configuration of the top level
# ============================================================================

# The bump feed points come from the power grid stage of the layout.
include = ["signoff/eqi_top.limits.toml", "signoff/eqi_top_common.toml", "build/flow/eqi_top/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/eqi_top/synth/eqi_top.v"
def   = "build/flow/eqi_top/final.def"
gds   = "build/flow/eqi_top/final.gds"

# ---------------------------------------------------------------- partition views
[[macro]]
name   = "eqi_port"
lef    = "build/flow/eqi_port/abstract/eqi_port.lef"
gds    = "build/flow/eqi_port/final.gds"
lib    = { slow = "build/flow/eqi_port/abstract/eqi_port_ss.lib", typical = "build/flow/eqi_port/abstract/eqi_port_tt.lib", fast = "build/flow/eqi_port/abstract/eqi_port_ff.lib" }
report = "build/signoff/eqi_port/report.json"

# ---------------------------------------------------------------- speed grade
# The 1 GHz grade: core_clk at 1.000 ns and the workload at one descriptor
# a port and cycle.
[[goal]]
figure = "period_core_clk_ns"
max    = 1.000

[[goal]]
figure = "bench_desc_rate_mdps"
min    = 1000
