# ------------------------------------------------------------------
# post_synth.tcl  Keep the clock mux and divider buffers
# ------------------------------------------------------------------

# Supply pins
# global_connect skips a dont-touch instance (ODB-0383), so the two
# buffers are tied to the supplies before they are marked.
set buffers {^(u_clock_mux_buffer|u_out_clock_buffer)$}
add_global_connection -net VDD -inst_pattern $buffers -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern $buffers -pin_pattern {^VSS$} -ground
global_connect

# The generated clocks are defined on these two buffers, which the
# flow's buffer removal would otherwise take out.
set_dont_touch [get_cells {u_clock_mux_buffer u_out_clock_buffer}]
