# ------------------------------------------------------------------
# place_fixed.tcl  First and last stages at opposite ends of the core
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

place_fixed reset_sync_0        4.0  3.78
place_fixed reset_sync_inverter 6.0  3.78
place_fixed reset_sync_1        64.0 3.78
place_fixed reset_out_inverter  66.0 3.78
place_fixed source_q            4.0  7.02
place_fixed source_gate         8.0  7.02
place_fixed data_sync_0         4.0  6.48
place_fixed data_sync_inverter  6.0  6.48
place_fixed data_sync_1         64.0 6.48
place_fixed capture_q           64.0 7.02
