# ============================================================================
# eqi_port_eco.toml
# Sign-off of the partition after the release 2.1 ECO
# ============================================================================

include = ["signoff/eqi_port.limits.toml", "signoff/eqi_port_common.toml"]
name    = "eqi_port_eco"
design  = "eco/eqi_port.json"

[files]
synth = "build/eco/eqi_port/synth/eqi_port.v"
def   = "build/eco/eqi_port/final.def"
gds   = "build/eco/eqi_port/final.gds"

# ---------------------------------------------------------------- structure
# A dequeue event's byte length (bits 18 to 5) is not used (Interface
# Specification, section 3.3). Bit 19, the flush mark, is read since 2.1.
[[allow]]
what   = "unread_input"
names  = ["deq_in_data[5]", "deq_in_data[6]", "deq_in_data[7]", "deq_in_data[8]", "deq_in_data[9]", "deq_in_data[10]", "deq_in_data[11]", "deq_in_data[12]", "deq_in_data[13]", "deq_in_data[14]", "deq_in_data[15]", "deq_in_data[16]", "deq_in_data[17]", "deq_in_data[18]"]
reason = "dequeue byte length is not used by the partition"

# ---------------------------------------------------------------- speed grade
[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "bench_desc_rate_mdps"
min    = 1000

# ---------------------------------------------------------------- frozen layout
# A metal-only change of release 2.0.1's routed partition: every cell stays
# in its place, and V5 and M6 keep every wire and via. M5 is not held
# because the flush bit's pin is an M5 shape: its one new via from M4 puts
# an M5 enclosure inside that shape, and no other M5 wire changes.
[frozen]
start  = "build/flow/eqi_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6"]
reason = "release 2.1 ECO on spare cells and wires of M1 to M4 in release 2.0.1's routed partition"

# ---------------------------------------------------------------- ECO targets
# No cell is added, removed, resized or moved. The nets routed again are
# those that the patch touches (Release 2.1 ECO, section 3): the point of
# change, the new signal, the two new nets and the tie net of the one
# island used.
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
max    = 7
