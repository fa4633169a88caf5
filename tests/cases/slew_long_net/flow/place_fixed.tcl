# ------------------------------------------------------------------
# place_fixed.tcl  Driver and loads at opposite ends of the core
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

place_fixed source_q    4.0  5.4
place_fixed long_driver 6.0  5.4
place_fixed source_gate 8.0  5.4
place_fixed sink_q_0    86.0 4.32
place_fixed sink_q_1    86.0 4.86
place_fixed sink_q_2    86.0 5.4
place_fixed sink_q_3    86.0 5.94
