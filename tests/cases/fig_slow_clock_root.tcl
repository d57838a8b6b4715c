# ============================================================================
# fig_slow_clock_root.tcl
# Bad layout: delay cells ahead of the partition's clock tree
# ============================================================================

source [file join [file dirname [info script]] .. .. flow load.tcl]
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list $tech(clock_cells) -sink_clustering_enable -sink_clustering_size 24

# Each cell goes between the clock port and what it drove before.
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -net core_clk -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name case_clock_delay_$stage -net_name case_clock_net_$stage
}
puts "case: four delay cells at the root of core_clk"

detailed_placement
write_db $output.odb
