# ============================================================================
# eqi_port_eco.toml
# Sign-off of the partition after the release 1.1 ECO
# ============================================================================

include = ["signoff/eqi_port.limits.toml", "signoff/eqi_port_common.toml"]
name    = "eqi_port_eco"
design  = "eco/eqi_port.json"

[files]
synth = "build/eco/eqi_port/synth/eqi_port.v"
def   = "build/eco/eqi_port/final.def"
gds   = "build/eco/eqi_port/final.gds"

# ---------------------------------------------------------------- frozen layout
# The ECO starts from release 1.0's routed partition. Pins, outline, clock
# tree and every placed cell stay; only the new cells are placed.
[frozen]
start  = "build/flow/eqi_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.1 on the routed partition of release 1.0"
