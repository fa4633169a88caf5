# ------------------------------------------------------------------
# flow.sdc  Constraints of sync_input for the stock flow
# ------------------------------------------------------------------

# Times in ps. Ports are left unconstrained, so that only the paths
# of the case are timed.
create_clock -name clock_a -period 500 [get_ports clock_a]
create_clock -name clock_b -period 400 [get_ports clock_b]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_delay -ignore_clock_latency 168 -from [get_cells launch_q] -to [get_cells sync_0]
set_min_delay -ignore_clock_latency 0   -from [get_cells launch_q] -to [get_cells sync_0]
