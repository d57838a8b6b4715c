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

# ---------------------------------------------------------------- spare cells
# Islands within spare_reach um of every free row, each with spare_mix in
# this order, in RVT as most of the logic. The kit has no mux, so AO22x1
# with a spare inverter on the select stands in for one.
set settings(spare_reach)      50
set settings(spare_clock)      core_clk
set settings(spare_flavour)    ASAP7_75t_R
set settings(spare_mix)        {SDFHx1 1 INVx1 1 BUFx2 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1}

# ---------------------------------------------------------------- global placement
set settings(density)          0.60
set settings(seed)             1

# ---------------------------------------------------------------- scan chains
# The top's own six chains: five on core_clk, one on mgmt_clk. The
# partitions' 64 chains are their own.
set settings(chains)           {core_clk {64 65 66 67 68} mgmt_clk {69}}

# The input-port registers are clocked early (clock tree, below) and fill
# chains 64 and 65 alone, which start at scan ports and end at them.
set settings(early_registers)  {g_port*.u_in_regs.*}
set settings(early_chains)     {64 65}

# ---------------------------------------------------------------- clock tree
# A skew bound of 40 ps let the early input-port registers spread over 60 ps
# across the ports, 56.8 ps from the port registers' mean at sign-off. At
# 25 ps the latency rose by 30 ps, sign-off's hold at FF fell 0.1 ps short,
# and a routed margin of 12 ps to cover it took 1,597 hold cells.
set settings(cts_max_skew)        35
set settings(cts_cluster_size)    24
set settings(cts_ndr)             root_only
# The tree runs from the west edge to the far partitions: strong buffers
# alone, and leaf clusters kept within 60 um.
set settings(cts_buffers)          {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set settings(cts_root_buffer)      BUFx24_ASAP7_75t_L
set settings(cts_cluster_diameter) 60
# The input-port registers are reached this much before the balanced tree,
# in ps at SS, to shorten the hold delay that a minimum input delay of zero
# from the mean arrival asks of them (Design Plan, section 4.1). At 1 GHz
# the port registers must lie within 50 ps of their mean, which bounds it.
set settings(early_latency)       45
set settings(repair_setup_margin) 20
# Before routing, hold is repaired only where it fails: a margin just
# under zero stops the repair padding ends that meet narrowly, which the
# estimates then move anyway. The routed repair keeps the margin below.
set settings(repair_hold_margin)  -1
# No hold repair at global route: that stage loads both corners in one
# session, where one reference register serves both, and it padded output
# ports that sign-off, one corner at a time, passes. The routed repair
# reads one corner a session.
set settings(repair_hold_grt)     0

# Hold is fixed from the whole hold list, delay cells included: an input
# port's register needs 40 to 70 ps at SS, one or two delay cells against
# three to five BUFx2.
set settings(hold_cells)          $tech(hold_buffers)

# ---------------------------------------------------------------- stage gates
# Setup slack at SS that each stage must keep, in ps: at least the shift from
# that stage to sign-off, derived in the Design Plan.
set settings(margin,synth)        0
set settings(margin,place)        90
set settings(margin,cts)          30
set settings(margin,grt)          5

# The routed repair pads only the ends that miss its margin; by default it
# also keeps slack in hand at ends that meet it.
set settings(hold_options,eco)    -hold_missed_only

# ---------------------------------------------------------------- routed repair
# Hold is kept 8 ps above zero: the largest shift at FF from the routed
# repair's reading to sign-off's over every end that sign-off reads under
# 50 ps, 7.1 ps, rounded up (Design Plan, section 6.1).
set settings(eco_setup_margin)    10
set settings(eco_hold_margin)     8
