# ------------------------------------------------------------------
# pre_cts.tcl  Release the cells and keep the clock leaf as built
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/release_cells.tcl

# The leaf net keeps its own buffer and every register
set_cts_config -skip_nets {clock_leaf_net}
