# ------------------------------------------------------------------
# func.sdc  Constraints of resize_shift in mode func
# ------------------------------------------------------------------

# Times in ps. Ports are left unconstrained, so that only the paths
# of the case are timed.

# ==================================================================
# Clocks
# ==================================================================

# The period leaves capture about 3 ps short of setup at SS. The driver
# taken from INVx1 to INVx2 gains about 8 ps on its long net.
create_clock -name clock -period 160.3 [get_ports clock]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
