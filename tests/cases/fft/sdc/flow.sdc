# ------------------------------------------------------------------
# flow.sdc  FFT engine constraints for the stock flow, mux free
# ------------------------------------------------------------------

# Times in ps, capacitances in fF.
set core_period    1335
set sample_period  [expr {2.5 * $core_period}]
set short_period   [expr {min($core_period, $sample_period)}]

# Crossing budgets: launch skew, capture skew and capture aperture of
# one bus, taken off every crossing window.
set skew_budget    [expr {25 + 25 + 20}]
set pointer_max    [expr {$short_period - $skew_budget}]
set qualifier_max  [expr {$short_period - $skew_budget}]
set held_bus_max   [expr {2 * $short_period - $skew_budget}]

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_core   -period $core_period   [get_ports core_clk]
create_clock -name clk_sample -period $sample_period [get_ports sample_clk]

set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# The tree builder stops on two generated clocks at one pin, so until
# the tree is built the mux is held on the core clock input.
if {$clock_tree_ready} {
  create_generated_clock -name core_from_core -combinational \
    -source [get_ports core_clk] -master_clock clk_core \
    [get_pins u_clock_mux_buffer/Y]
  create_generated_clock -name core_from_sample -combinational -add \
    -source [get_ports sample_clk] -master_clock clk_sample \
    [get_pins u_clock_mux_buffer/Y]
  set_clock_groups -physically_exclusive \
    -group {core_from_core} -group {core_from_sample}

  create_generated_clock -name out_div_core -divide_by 2 \
    -source [get_pins u_clock_mux_buffer/Y] -master_clock core_from_core \
    [get_pins u_out_clock_buffer/Y]
  create_generated_clock -name out_div_sample -divide_by 2 -add \
    -source [get_pins u_clock_mux_buffer/Y] -master_clock core_from_sample \
    [get_pins u_out_clock_buffer/Y]
  set_clock_groups -physically_exclusive \
    -group {out_div_core} -group {out_div_sample}

  create_generated_clock -name out_clk_core -divide_by 1 \
    -source [get_pins u_out_clock_buffer/Y] -master_clock out_div_core \
    [get_ports out_clk]
  create_generated_clock -name out_clk_sample -divide_by 1 -add \
    -source [get_pins u_out_clock_buffer/Y] -master_clock out_div_sample \
    [get_ports out_clk]
  set_clock_groups -physically_exclusive \
    -group {core_from_core out_div_core out_clk_core} \
    -group {core_from_sample out_div_sample out_clk_sample}
  set out_clocks {out_clk_core out_clk_sample}
} else {
  # Held before the tree only, to keep the flow's early steps on one core
  # clock. The forwarded clock shares its net with the divided clock,
  # which the tree builder refuses, so the ports count from the divided
  # clock until the tree is built.
  set_case_analysis 0 [get_ports bringup]
  create_generated_clock -name out_div_core -divide_by 2 \
    -source [get_ports core_clk] -master_clock clk_core \
    [get_pins u_out_clock_buffer/Y]
  set out_clocks {out_div_core}
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs' Liberty has a typical view alone
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ==================================================================
# Sample interface and host interface (clk_sample)
# ==================================================================

set sample_inputs  [get_ports {in_valid in_first in_re[*] in_im[*] host_valid host_addr[*] host_wdata[*]}]
set sample_outputs [get_ports {in_ready host_ready}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets, assumed: the source spends 40% of the period, the
# sink needs 40%, and both hold for 5%.
source /opt/signoff/sdc.tcl
set sample_reference [at_mean_arrival clk_sample]
set_input_delay  {*}$sample_reference -max [expr {0.40 * $sample_period}] $sample_inputs
set_input_delay  {*}$sample_reference -min [expr {0.05 * $sample_period}] $sample_inputs
set_output_delay {*}$sample_reference -max [expr {0.40 * $sample_period}] $sample_outputs
set_output_delay {*}$sample_reference -min [expr {-0.05 * $sample_period}] $sample_outputs

# ==================================================================
# Output interface (forwarded clock out_clk)
# ==================================================================

set forwarded_outputs [get_ports {out_valid out_first out_re[*] out_im[*]}]
set out_period [expr {2 * $core_period}]

# Receiver budgets, assumed: setup 20% and hold 5% of its period, and
# out_ready driven 40% of the period after out_clk.
foreach clock $out_clocks {
  set_output_delay -clock $clock -max [expr {0.20 * $out_period}]  -add_delay $forwarded_outputs
  set_output_delay -clock $clock -min [expr {-0.05 * $out_period}] -add_delay $forwarded_outputs
  set_input_delay  -clock $clock -max [expr {0.40 * $out_period}]  -add_delay [get_ports out_ready]
  set_input_delay  -clock $clock -min [expr {0.05 * $out_period}]  -add_delay [get_ports out_ready]
}

# ==================================================================
# Handoff into the output registers
# ==================================================================

# The core loads its handoff registers only at core edges at which
# out_clk falls, and the output registers take them at the next rising
# edge of out_clk, one core period later. An assertion in fft_core
# checks the load edges. The hold check of these paths is therefore
# against the rising edge of out_clk one core period before the launch.
set handoff_registers [get_cells {u_core.handoff_valid_q* u_core.handoff_first_q* u_core.handoff_re_q* u_core.handoff_im_q*}]
set_multicycle_path -hold 1 -start -from $handoff_registers -to [get_clocks {out_div_*}]

# ==================================================================
# Resets
# ==================================================================

# Asynchronous reset inputs, bounded on the data path into their
# synchronizers
set reset_ports [get_ports {rst_sample_n rst_core_n}]
set_max_delay -ignore_clock_latency $short_period -from $reset_ports
set_min_delay -ignore_clock_latency 0 -from $reset_ports

# ==================================================================
# Crossings between clk_sample and the core clock
# ==================================================================

# Gray pointers: each bus stays inside one window of the shorter
# period, less the skew budget, so a receiver sees one step at most.
set write_gray  [get_cells {u_fifo.write_gray_q*}]
set read_gray   [get_cells {u_fifo.read_gray_q*}]
set write_sync0 [get_cells {u_fifo.u_write_gray_sync.stage0_q*}]
set read_sync0  [get_cells {u_fifo.u_read_gray_sync.stage0_q*}]
set_max_delay -ignore_clock_latency $pointer_max -from $write_gray -to $write_sync0
set_min_delay -ignore_clock_latency 0            -from $write_gray -to $write_sync0
set_max_delay -ignore_clock_latency $pointer_max -from $read_gray  -to $read_sync0
set_min_delay -ignore_clock_latency 0            -from $read_gray  -to $read_sync0

# FIFO words are held from their write until the pointer has passed
# two synchronizer stages, so they have two receive periods.
set fifo_words [get_cells {u_fifo.storage_q*}]
set_max_delay -ignore_clock_latency $held_bus_max -from $fifo_words
set_min_delay -ignore_clock_latency 0             -from $fifo_words

# Qualified twiddle bus: the toggle and its acknowledge are
# synchronized, and the bus is held until the acknowledge returns.
set request_sync0     [get_cells {u_core.u_twiddle_request_sync.stage0_q*}]
set acknowledge_sync0 [get_cells {u_host.u_twiddle_acknowledge_sync.stage0_q*}]
set_max_delay -ignore_clock_latency $qualifier_max -from [get_cells {u_host.twiddle_request_q*}] -to $request_sync0
set_min_delay -ignore_clock_latency 0              -from [get_cells {u_host.twiddle_request_q*}] -to $request_sync0
set_max_delay -ignore_clock_latency $qualifier_max -from [get_cells {u_core.twiddle_acknowledge_q*}] -to $acknowledge_sync0
set_min_delay -ignore_clock_latency 0              -from [get_cells {u_core.twiddle_acknowledge_q*}] -to $acknowledge_sync0
set_max_delay -ignore_clock_latency $held_bus_max -from [get_cells {u_host.twiddle_bus_q*}]
set_min_delay -ignore_clock_latency 0             -from [get_cells {u_host.twiddle_bus_q*}]

# Status levels, each through a two-stage synchronizer
foreach {source target} {
  u_core.core_busy_q*        u_host.u_busy_sync.stage0_q*
  u_host.busy_acknowledge_q* u_core.u_busy_acknowledge_sync.stage0_q*
  u_core.core_alive_q*       u_host.u_alive_sync.stage0_q*
} {
  set_max_delay -ignore_clock_latency $qualifier_max -from [get_cells $source] -to [get_cells $target]
  set_min_delay -ignore_clock_latency 0              -from [get_cells $source] -to [get_cells $target]
}

# Configuration registers are written only while the core reports idle
# and before the core sees the busy acknowledge, which the RTL
# assertion on the idle handshake proves, so their paths are false.
set_false_path -from [get_cells {u_host.config_inverse_q* u_host.config_offset_q* u_host.config_schedule_q*}]
