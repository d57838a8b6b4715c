# ============================================================================
# settings.tcl
# Layout settings of the partition
# ============================================================================

# ---------------------------------------------------------------- routing
# Partitions route on M1 to M6; M1 carries only the cells' own pins.
set settings(signal_layers)    M2-M6
set settings(clock_layers)     M4-M6
set settings(layer_adjustment) 0.25

# ---------------------------------------------------------------- spare cells
# Islands within spare_reach um of every free row, each with spare_mix in
# this order, in RVT as most of the logic. The kit has no mux, so AO22x1
# with a spare inverter on the select stands in for one.
set settings(spare_reach)      25
set settings(spare_clock)      core_clk
set settings(spare_flavour)    ASAP7_75t_R
set settings(spare_mix)        {SDFHx1 2 INVx1 4 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 2}

# ---------------------------------------------------------------- global placement
set settings(density)          0.60
set settings(seed)             1

# ---------------------------------------------------------------- scan chains
# Eight chains, all on core_clk, from scan_in[i] on the west edge to
# scan_out[i] on the east edge.
set settings(chains)           {core_clk {0 1 2 3 4 5 6 7}}

# ---------------------------------------------------------------- clock tree
set settings(cts_max_skew)        40
set settings(cts_cluster_size)    24
set settings(cts_ndr)             root_only
set settings(repair_setup_margin) 20
set settings(repair_hold_margin)  10

# Hold is fixed with BUFx2 alone. With the delay cells too, or with a
# smaller margin before routing, the buffers gathered at the M4 pins of the
# way 1 register files, and detailed routing left 200 to 270 spacing and
# short markers along that pin edge.
set settings(hold_cells)          {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# ---------------------------------------------------------------- stage gates
# Setup slack at SS that each stage must keep, in ps: at least the shift from
# that stage to sign-off, derived in the Design Plan.
set settings(margin,synth)        0
set settings(margin,place)        40
set settings(margin,cts)          10
set settings(margin,grt)          5

# ---------------------------------------------------------------- routed repair
# Hold is kept 8 ps above zero, as a partition's hold reads a few ps worse in
# the flat timing of the whole pipe than alone.
set settings(eco_setup_margin)    10
set settings(eco_hold_margin)     8
