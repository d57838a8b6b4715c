# ============================================================================
# sdc_no_input_delay.sed
# Bad constraints: the descriptor and dequeue input delays removed
# ============================================================================

/set_input_delay.*get_ports {desc_in_\* deq_in_\*}/d
