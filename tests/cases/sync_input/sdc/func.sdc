# ------------------------------------------------------------------
# func.sdc  Constraints of sync_input in mode func
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. Ports are left unconstrained, so
# that only the paths of the case are timed.

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clock_a -period 500 [get_ports clock_a]
create_clock -name clock_b -period 400 [get_ports clock_b]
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

# ==================================================================
# Electrical limits
# ==================================================================

set_max_transition 80 [current_design]

# ==================================================================
# Crossing from clock_a into the synchronizer
# ==================================================================

# The bound is chosen so that the long launch net misses it by about
# 9 ps at SS and meets it at FF.
set_max_delay -ignore_clock_latency 168 -from [get_cells launch_q] -to [get_cells sync_0]
set_min_delay -ignore_clock_latency 0   -from [get_cells launch_q] -to [get_cells sync_0]
