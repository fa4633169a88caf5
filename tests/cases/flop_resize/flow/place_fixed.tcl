# ------------------------------------------------------------------
# place_fixed.tcl  Two register clusters at opposite ends of the core
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

# The launch register's cluster, about 20 sinks for one leaf buffer
place_fixed launch_q          4.00  7.56
place_fixed sibling_q         4.00  5.40
place_fixed launch_load_q_0   5.62  5.40
place_fixed launch_load_q_1   7.24  5.40
place_fixed launch_load_q_2   8.86  5.40
place_fixed launch_load_q_3   4.00  6.48
place_fixed launch_load_q_4   5.62  6.48
place_fixed launch_load_q_5   7.24  6.48
place_fixed ring_q_0          8.86  6.48
place_fixed ring_q_1          5.62  7.56
place_fixed ring_q_2          7.24  7.56
place_fixed ring_q_3          8.86  7.56
place_fixed ring_q_4          4.00  8.64
place_fixed ring_q_5          5.62  8.64
place_fixed ring_q_6          7.24  8.64
place_fixed ring_q_7          8.86  8.64
place_fixed ring_q_8          4.00  9.72
place_fixed ring_q_9          5.62  9.72
place_fixed ring_q_10         7.24  9.72
place_fixed ring_q_11         8.86  9.72

# The capture register and the sibling's source on another leaf
place_fixed capture_q        26.00  7.56
place_fixed source_reg       26.00  8.64
