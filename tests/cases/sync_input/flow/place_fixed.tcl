# ------------------------------------------------------------------
# place_fixed.tcl  Launch register and synchronizer 70 um apart
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

place_fixed launch_q      4.0  5.4
place_fixed launch_gate   6.0  5.4
place_fixed sync_0        74.0 5.4
place_fixed sync_inverter 75.5 5.4
place_fixed sync_1        74.0 5.94
place_fixed capture_q     74.0 6.48
