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
