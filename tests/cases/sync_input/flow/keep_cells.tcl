# ------------------------------------------------------------------
# keep_cells.tcl  Keep the launch net and the synchronizer as drawn
# ------------------------------------------------------------------

# The long launch net would otherwise be buffered by the flow's
# electrical repair.
set_dont_touch [get_cells {launch_* sync_* capture_q}]
set_dont_touch [get_nets launch_n]
