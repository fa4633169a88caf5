// ------------------------------------------------------------------
// resize_shift.v  Weak driver of a long net, boxed in its row
// ------------------------------------------------------------------

module resize_shift (
  input  wire clock,
  input  wire data_in,
  input  wire enable,
  input  wire side_in,
  output wire data_out,
  output wire side_out
);

  // ==================================================================
  // Path through the weak driver
  // ==================================================================

  wire       data_d;
  wire [3:0] head;
  wire       far_net;
  wire [5:0] tail;

  // A register that reads a port and reaches a register through
  // inverters alone has the form of a synchronizer, hence the NAND
  NAND2x1_ASAP7_75t_SL  entry   (.A(data_in), .B(enable), .Y(data_d));
  DFFHQNx1_ASAP7_75t_SL launch  (.CLK(clock), .D(data_d), .QN(head[0]));

  INVx2_ASAP7_75t_SL    head_0  (.A(head[0]), .Y(head[1]));
  INVx2_ASAP7_75t_SL    head_1  (.A(head[1]), .Y(head[2]));
  INVx2_ASAP7_75t_SL    head_2  (.A(head[2]), .Y(head[3]));

  // The weak driver, whose output net crosses most of the core
  INVx1_ASAP7_75t_SL    driver  (.A(head[3]), .Y(far_net));

  INVx2_ASAP7_75t_SL    tail_0  (.A(far_net), .Y(tail[0]));
  INVx2_ASAP7_75t_SL    tail_1  (.A(tail[0]), .Y(tail[1]));
  INVx2_ASAP7_75t_SL    tail_2  (.A(tail[1]), .Y(tail[2]));
  INVx2_ASAP7_75t_SL    tail_3  (.A(tail[2]), .Y(tail[3]));
  INVx2_ASAP7_75t_SL    tail_4  (.A(tail[3]), .Y(tail[4]));
  INVx2_ASAP7_75t_SL    tail_5  (.A(tail[4]), .Y(tail[5]));
  DFFHQNx1_ASAP7_75t_SL capture (.CLK(clock), .D(tail[5]), .QN(data_out));

  // ==================================================================
  // Neighbour in the driver's row
  // ==================================================================

  wire side_d;

  NAND2x1_ASAP7_75t_SL  side_gate (.A(side_in), .B(enable), .Y(side_d));
  DFFHQNx1_ASAP7_75t_SL side_q    (.CLK(clock), .D(side_d), .QN(side_out));

endmodule
