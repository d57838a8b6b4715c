# ============================================================================
# eqi_port.toml
# Sign-off configuration of the partition
# ============================================================================

include = ["signoff/eqi_port.limits.toml", "signoff/eqi_port_common.toml"]
design  = "designs/eqi_port.json"

[files]
synth = "build/flow/eqi_port/synth/eqi_port.v"
def   = "build/flow/eqi_port/final.def"
gds   = "build/flow/eqi_port/final.gds"

# ---------------------------------------------------------------- speed grade
# The 1 GHz grade: core_clk at 1.000 ns and the workload at one descriptor
# a port and cycle.
[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "bench_desc_rate_mdps"
min    = 1000
