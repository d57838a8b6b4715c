# ============================================================================
# eqi_top_common.toml
# Modes, macros and exceptions shared by every release of the top level
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/eqi_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/eqi_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- structure
# Bits that the Interface Specification, section 5.1, fixes or ignores:
# response bits 39 and 35 to 32 are always zero, as are the zero bits of the
# type 0xC5 (header) or zero (data beat); request bits 39 to 32 are ignored
# in both the header and the data beat.
[[allow]]
what   = "constant_output"
names  = ["mgmt_out_data[32]", "mgmt_out_data[33]", "mgmt_out_data[34]", "mgmt_out_data[35]", "mgmt_out_data[39]",
          "mgmt_out_data[57]", "mgmt_out_data[59]", "mgmt_out_data[60]", "mgmt_out_data[61]"]
reason = "response bits that the packet format holds at zero"

[[allow]]
what   = "unread_input"
names  = ["mgmt_in_data[32]", "mgmt_in_data[33]", "mgmt_in_data[34]", "mgmt_in_data[35]",
          "mgmt_in_data[36]", "mgmt_in_data[37]", "mgmt_in_data[38]", "mgmt_in_data[39]"]
reason = "request bits that the packet format ignores in both beats"

# ---------------------------------------------------------------- clock domain crossings
# Each reset input is synchronized in every domain that it resets, two flops
# behind eqi_sync; a test mode has no entry, as its reset paths are not
# searched in shift.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mgmt_reset.link_rst_n", "u_ring_master.core_ready"]
reason = "the crossing reset and the core's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_req_fifo.wr_gray", "u_req_fifo.rd_gray", "u_resp_fifo.wr_gray", "u_resp_fifo.rd_gray"]
gated_by = ["u_mgmt_reset.link_rst_n", "u_link_rst_sync.u_sync.sync_out"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer that the crossing reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_req_fifo.g_word[*].word_q", "u_resp_fifo.g_word[*].word_q"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data, unused while scan_en is held low; the testbench drives it with changing values in function and checks that nothing else changes"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
