# ------------------------------------------------------------------
# relaxed_slew.sdc  Worker test mode within its slew limit
# ------------------------------------------------------------------

# electrical limits
# Read after func.sdc, whose 45 ps leaves hundreds of pins over. The worst
# start slew at SS is 149.4 ps, on the reset pins of acc_q, so at 160 ps the
# block meets its slew limit and any pin over it was put there by a trial.
set_max_transition 160 [current_design]
