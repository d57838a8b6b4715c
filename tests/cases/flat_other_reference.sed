# ============================================================================
# flat_other_reference.sed
# Bad sign-off constraints: an early input-port register as reference
# ============================================================================

s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {g_port[0].u_in_regs.port_desc_valid$_SDFF_PP0_\/CLK}]/
