// ------------------------------------------------------------------
// fft_host.sv  Host writes, configuration and idle handshake
// ------------------------------------------------------------------

module fft_host #(
  parameter  int PASSES      = 5,
  parameter  int RAM_W       = 32,
  localparam int WORD_W      = 2 * (PASSES - 1),
  localparam int HOST_ADDR_W = WORD_W + 3,
  localparam int BUS_W       = WORD_W + 2 + RAM_W,
  localparam int CONFIG_W    = 2 * PASSES
) (
  input  logic                   clock,
  input  logic                   sample_reset_n,
  input  logic                   crossing_reset_n,

  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic [HOST_ADDR_W-1:0] host_addr,
  input  logic [RAM_W-1:0]       host_wdata,

  output logic                   config_inverse_q,
  output logic                   config_offset_q,
  output logic [2*PASSES-1:0]    config_schedule_q,

  input  logic                   core_alive_q,
  output logic                   core_alive,
  input  logic                   core_busy_q,
  output logic                   busy_acknowledge_q,

  output logic                   twiddle_request_q,
  output logic [BUS_W-1:0]       twiddle_bus_q,
  input  logic                   twiddle_acknowledge_q
);

  logic status_reset_n;
  logic core_alive_seen;
  logic core_busy;
  logic twiddle_acknowledge;
  logic twiddle_pending;
  logic ready;
  logic accept;
  logic config_select;
  logic commit;
  logic writes_staged;
  logic twiddle_staged;

  // A transferred write, one and two sample edges after its transfer
  logic [1:0]          write_valid_q;
  logic [1:0]          write_config_q;
  logic [1:0]          write_schedule_q;
  logic [CONFIG_W-1:0] write_data_q [2];

  // ----------------------------------------------------------------
  // Status reset
  // ----------------------------------------------------------------

  // The status flops below decide which writes the staging registers take, and the copy
  // of the crossing reset decides which of those are committed. Both therefore change only
  // at a sample edge and never inside a write's setup window. Before the sample edge that
  // follows a transfer by two, status_reset_n shows the crossing reset as it was at the
  // transfer's edge.
  fft_sync #(.WIDTH(1)) u_status_reset_sync (
    .clock    (clock),
    .reset_n  (sample_reset_n),
    .data_in  (crossing_reset_n),
    .data_out (status_reset_n)
  );

  // ----------------------------------------------------------------
  // Status from the core
  // ----------------------------------------------------------------

  fft_sync #(.WIDTH(1)) u_alive_sync (
    .clock    (clock),
    .reset_n  (status_reset_n),
    .data_in  (core_alive_q),
    .data_out (core_alive_seen)
  );

  fft_sync #(.WIDTH(1)) u_busy_sync (
    .clock    (clock),
    .reset_n  (status_reset_n),
    .data_in  (core_busy_q),
    .data_out (core_busy)
  );

  fft_sync #(.WIDTH(1)) u_twiddle_acknowledge_sync (
    .clock    (clock),
    .reset_n  (status_reset_n),
    .data_in  (twiddle_acknowledge_q),
    .data_out (twiddle_acknowledge)
  );

  // The acknowledge waits for the staged writes, so the core sees it only after the last
  // write transferred before the busy level has been committed.
  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n) busy_acknowledge_q <= 1'b0;
    else                 busy_acknowledge_q <= core_busy && !writes_staged;
  end

  // ----------------------------------------------------------------
  // Write acceptance
  // ----------------------------------------------------------------

  // The ports close as soon as the core's reset asserts, while ready falls up to two sample
  // edges later. A write that the host offers in between is staged but never committed,
  // because the copy of the crossing reset is 0 two edges after it. A twiddle write holds
  // the port from its transfer until its acknowledge returns.
  assign twiddle_pending = twiddle_request_q ^ twiddle_acknowledge;
  assign writes_staged   = |write_valid_q;
  assign twiddle_staged  = |(write_valid_q & ~write_config_q);
  assign ready           = core_alive_seen && !core_busy && !busy_acknowledge_q && !twiddle_pending &&
                           !twiddle_staged;
  assign host_ready      = ready && crossing_reset_n;
  assign core_alive      = core_alive_seen && crossing_reset_n;
  assign accept          = host_valid && ready;
  assign config_select   = host_addr[HOST_ADDR_W-1];
  assign commit          = write_valid_q[1] && status_reset_n;

  // ----------------------------------------------------------------
  // Staged writes
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      write_valid_q    <= '0;
      write_config_q   <= '0;
      write_schedule_q <= '0;
    end else begin
      write_valid_q    <= {write_valid_q[0], accept};
      write_config_q   <= {write_config_q[0], config_select};
      write_schedule_q <= {write_schedule_q[0], host_addr[0]};
    end
  end

  always_ff @(posedge clock) begin
    if (accept && config_select) write_data_q[0] <= host_wdata[CONFIG_W-1:0];
    write_data_q[1] <= write_data_q[0];
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      config_inverse_q  <= 1'b0;
      config_offset_q   <= 1'b0;
      config_schedule_q <= {PASSES{2'd2}};
    end else if (commit && write_config_q[1]) begin
      if (write_schedule_q[1]) begin
        config_schedule_q <= write_data_q[1];
      end else begin
        config_inverse_q  <= write_data_q[1][0];
        config_offset_q   <= write_data_q[1][1];
      end
    end
  end

  // ----------------------------------------------------------------
  // Qualified twiddle bus
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge status_reset_n) begin
    if (!status_reset_n)                  twiddle_request_q <= 1'b0;
    else if (commit && !write_config_q[1]) twiddle_request_q <= !twiddle_request_q;
  end

  // The bus is loaded at the transfer and held until the acknowledge returns.
  always_ff @(posedge clock) begin
    if (accept && !config_select) twiddle_bus_q <= {host_addr[HOST_ADDR_W-2:0], host_wdata};
  end

  // The core captures the bus under a 2 T - K limit that holds only while it keeps still. No
  // write is staged after a sample reset, and no request is pending in reset, which clears
  // both toggles.
  assert property (@(posedge clock) twiddle_staged || twiddle_pending |=> $stable(twiddle_bus_q))
    else $error("fft_host: twiddle_bus_q changed between a twiddle write's transfer and its acknowledge");

endmodule
