// ------------------------------------------------------------------
// fakeram7.sv  Simulation models of the fakeram7 SRAM macros
// ------------------------------------------------------------------

// A write replaces the word, and a read returns the word held before the edge. With
// ce_in low the read data is random, so that a design that relies on held read data
// fails in simulation as it would in silicon.
module fakeram7 #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 32
) (
  output logic [WIDTH-1:0]         rd_out,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [WIDTH-1:0]         wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  logic [WIDTH-1:0] memory [0:DEPTH-1];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= WIDTH'($urandom());
    end
  end

endmodule

// ------------------------------------------------------------------
// Macros
// ------------------------------------------------------------------

// The macros share this file, so their names cannot match the file's.
// verilator lint_off DECLFILENAME
module fakeram7_256x32 (output logic [31:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [31:0] wd_in, input logic clk, input logic ce_in);
  fakeram7 #(.DEPTH(256), .WIDTH(32)) model (.*);
endmodule

module fakeram7_64x21 (output logic [20:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                       input logic [20:0] wd_in, input logic clk, input logic ce_in);
  fakeram7 #(.DEPTH(64), .WIDTH(21)) model (.*);
endmodule

module fakeram7_64x28 (output logic [27:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                       input logic [27:0] wd_in, input logic clk, input logic ce_in);
  fakeram7 #(.DEPTH(64), .WIDTH(28)) model (.*);
endmodule
// verilator lint_on DECLFILENAME
