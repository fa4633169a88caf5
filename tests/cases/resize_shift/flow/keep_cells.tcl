# ------------------------------------------------------------------
# keep_cells.tcl  Keep the weak driver and its long net as drawn
# ------------------------------------------------------------------

# The long net would otherwise be buffered, and its driver sized up, by
# the flow's electrical repair.
set_dont_touch [get_cells {entry launch head_* driver tail_* capture side_*}]
set_dont_touch [get_nets far_net]
