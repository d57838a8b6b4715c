# ============================================================================
# handoff_no_tree_arc.sed
# Bad timing view: the late clock-tree-path arc made early
# ============================================================================

s/timing_type : max_clock_tree_path;/timing_type : min_clock_tree_path;/
