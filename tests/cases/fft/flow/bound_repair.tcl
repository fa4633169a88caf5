# ------------------------------------------------------------------
# bound_repair.tcl  A bound on the stock timing repair's moves
# ------------------------------------------------------------------
#
# run_flow.sh sources this as PRE_CTS_TCL and PRE_GLOBAL_ROUTE_TCL for the
# full size alone, with FFT_REPAIR_ITERATIONS set. Unbounded, the tree
# stage's repair alone ran over three hours at the candidate periods
# (runs/fft-flow-attempts.md), so every call of the flow's repair helper
# that follows gets -max_iterations. Hooks are sourced inside a
# procedure, hence the qualified names.

if {[info exists ::env(FFT_REPAIR_ITERATIONS)]
    && [llength [info commands ::fft_stock_repair_timing_helper]] == 0} {
  rename ::repair_timing_helper ::fft_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::fft_stock_repair_timing_helper {*}$args -max_iterations $::env(FFT_REPAIR_ITERATIONS)
  }
  puts "bound_repair: timing repair limited to $::env(FFT_REPAIR_ITERATIONS) moves a call"
}
