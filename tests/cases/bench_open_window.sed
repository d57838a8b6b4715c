# ============================================================================
# bench_open_window.sed
# Bad decoder: a write cut by a core reset answers ok
# ============================================================================

s/^\( *issue_status <= \)STATUS_RESET\[2:0\];$/\1STATUS_OK[2:0];/
