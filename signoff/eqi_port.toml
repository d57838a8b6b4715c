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

# ---------------------------------------------------------------- structure
# A dequeue event's byte length (bits 18 to 5) is not used (Interface
# Specification, section 3.3).
[[allow]]
what   = "unread_input"
names  = ["deq_in_data[5]", "deq_in_data[6]", "deq_in_data[7]", "deq_in_data[8]", "deq_in_data[9]", "deq_in_data[10]", "deq_in_data[11]", "deq_in_data[12]", "deq_in_data[13]", "deq_in_data[14]", "deq_in_data[15]", "deq_in_data[16]", "deq_in_data[17]", "deq_in_data[18]"]
reason = "dequeue byte length is not used by the partition"

# ---------------------------------------------------------------- speed grade
# The 1 GHz grade: core_clk at 1.000 ns and the workload at one descriptor
# a port and cycle.
[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "bench_desc_rate_mdps"
min    = 1000
