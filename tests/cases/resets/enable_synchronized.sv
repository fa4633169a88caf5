// ------------------------------------------------------------------
// enable_synchronized.sv  Setting enabled through a synchronizer
// ------------------------------------------------------------------

module enable_synchronized (
  input  logic       clock,
  input  logic       rst_host_n,
  input  logic       rst_core_n,
  input  logic       start,
  input  logic       write,
  input  logic [3:0] write_data,
  output logic [3:0] setting_q
);

  logic busy_q;
  logic busy_stage0_q;
  logic busy_stage1_q;

  always_ff @(posedge clock or negedge rst_core_n) begin
    if (!rst_core_n) busy_q <= 1'b0;
    else             busy_q <= start;
  end

  always_ff @(posedge clock or negedge rst_host_n) begin
    if (!rst_host_n) begin
      busy_stage0_q <= 1'b0;
      busy_stage1_q <= 1'b0;
    end else begin
      busy_stage0_q <= busy_q;
      busy_stage1_q <= busy_stage0_q;
    end
  end

  always_ff @(posedge clock or negedge rst_host_n) begin
    if (!rst_host_n)                  setting_q <= 4'd0;
    else if (write && !busy_stage1_q) setting_q <= write_data;
  end

endmodule
