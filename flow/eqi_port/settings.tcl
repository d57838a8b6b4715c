# ============================================================================
# settings.tcl
# Layout settings of the partition
# ============================================================================

# ---------------------------------------------------------------- routing
# Partitions route on M1 to M6; M1 carries only the cells' own pins.
set settings(signal_layers)    M2-M6
set settings(clock_layers)     M4-M6
set settings(layer_adjustment) 0.25

# ---------------------------------------------------------------- global placement
set settings(density)          0.60
set settings(seed)             1

# ---------------------------------------------------------------- scan chains
# Eight chains, all on core_clk, from scan_in[i] on the west edge to
# scan_out[i] on the east edge.
set settings(chains)           {core_clk {0 1 2 3 4 5 6 7}}
