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

# ---------------------------------------------------------------- ECO targets
# Bounds set from the cone before the ECO ran (10 cells and nets; 39 nets
# with the cut points and the moved pins), at twice the cone, and the
# setup slack at SS no more than 10 ps below release 1.0's +38.6 ps.
[[goal]]
figure = "cells_added"
max    = 20

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 78

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0286
