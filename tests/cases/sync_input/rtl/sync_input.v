// ------------------------------------------------------------------
// sync_input.v  Long launch net into a two-stage data synchronizer
// ------------------------------------------------------------------

module sync_input (
  input  wire clock_a,
  input  wire clock_b,
  input  wire reset_n,
  input  wire data_in,
  input  wire enable,
  output wire data_out
);

  wire high;
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));

  // Launch register (clock_a)
  // It reads its port through a NAND, so that it is not taken for the
  // first stage of a synchronizer. It is the kit's only flop with an
  // asynchronous reset, which comes in one size.
  wire launch_d, launch_n;
  NAND2x1_ASAP7_75t_R     launch_gate (.A(data_in), .B(enable), .Y(launch_d));
  DFFASRHQNx1_ASAP7_75t_R launch_q    (
    .CLK(clock_a), .D(launch_d), .RESETN(reset_n), .SETN(high), .QN(launch_n));

  // Data synchronizer (clock_b), with the inverter of its QN stage
  wire stage_0_n, stage_0, stage_1_n;
  DFFHQNx1_ASAP7_75t_R sync_0        (.CLK(clock_b), .D(launch_n), .QN(stage_0_n));
  INVx1_ASAP7_75t_R    sync_inverter (.A(stage_0_n), .Y(stage_0));
  DFFHQNx1_ASAP7_75t_R sync_1        (.CLK(clock_b), .D(stage_0), .QN(stage_1_n));

  // Register behind the synchronizer (clock_b)
  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clock_b), .D(stage_1_n), .QN(data_out));

endmodule
