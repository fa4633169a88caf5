# ------------------------------------------------------------------
# place_fixed.tcl  Far registers at opposite ends of the core
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

place_fixed far_launch_0  4.0  4.32
place_fixed far_launch_1  4.0  4.86
place_fixed far_launch_2  4.0  5.40
place_fixed far_launch_3  4.0  5.94
place_fixed far_capture_0 64.0 4.32
place_fixed far_capture_1 64.0 4.86
place_fixed far_capture_2 64.0 5.40
place_fixed far_capture_3 64.0 5.94
