# ============================================================================
# eqi_port_common.toml
# Modes, macros and exceptions shared by every release of the partition
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eqi_port.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eqi_port.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- port budgets
# Partition budgets, derived from the top's in the Design Plan, section 6.
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 0.585]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*_pulse"
modes     = ["func"]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
