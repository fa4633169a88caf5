# ------------------------------------------------------------------
# pre_cts.tcl  Release the cells and keep the tree builder off the leaves
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/release_cells.tcl

# The leaf nets keep their own buffers and every sink
set_cts_config -skip_nets {clock_a clock_b}
