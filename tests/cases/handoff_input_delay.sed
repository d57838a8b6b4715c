# ============================================================================
# handoff_input_delay.sed
# Bad hand-off constraints: one late input delay moved
# ============================================================================

/ -max .*\[get_ports {desc_in_valid}\]$/s/^set_input_delay [0-9.]*/set_input_delay 750.0000/
