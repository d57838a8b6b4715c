# ============================================================================
# sdc_missing_port.sdc
# Bad constraint: an input delay on a missing port
# ============================================================================

set_input_delay -clock core_clk -max 500 [get_ports desc_in_spare]
