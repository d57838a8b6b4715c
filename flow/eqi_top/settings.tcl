# ============================================================================
# settings.tcl
# Layout settings of the top
# ============================================================================

# ---------------------------------------------------------------- routing
# The top routes on M1 to M7, on two of every three M7 tracks (the track
# grid leaves out the chip's third); M1 carries only the cells' own pins.
set settings(signal_layers)    M2-M7
set settings(clock_layers)     M4-M7
set settings(layer_adjustment) 0.25

# ---------------------------------------------------------------- global placement
set settings(density)          0.60
set settings(seed)             1

# ---------------------------------------------------------------- scan chains
# The top's own six chains: five on core_clk, one on mgmt_clk. The
# partitions' 64 chains are their own.
set settings(chains)           {core_clk {64 65 66 67 68} mgmt_clk {69}}
