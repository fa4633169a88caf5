// ------------------------------------------------------------------
// fft_fifo.sv  Asynchronous sample FIFO with Gray pointers
// ------------------------------------------------------------------

module fft_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH     = 16;
  localparam int POINTER_W = 5;

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;

  logic [POINTER_W-2:0] write_binary_q;
  logic [POINTER_W-1:0] write_gray_q;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] read_gray_synced;
  logic                 push;

  logic [POINTER_W-2:0] read_binary_q;
  logic [POINTER_W-1:0] read_gray_q;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] write_gray_synced;
  logic                 pop;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  // The pointer MSB is held only in the Gray register. Synthesis would merge a separate binary MSB into it.
  assign push              = write_enable && !full;
  assign write_binary_next = {write_gray_q[POINTER_W-1], write_binary_q} + 1'b1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_next[POINTER_W-2:0];
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) storage_q[write_binary_q] <= write_data;
  end

  fft_sync #(.WIDTH(POINTER_W)) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray_q),
    .data_out (read_gray_synced)
  );

  assign full = (write_gray_q == {~read_gray_synced[4:3], read_gray_synced[2:0]});

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  fft_sync #(.WIDTH(POINTER_W)) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray_q),
    .data_out (write_gray_synced)
  );

  assign read_valid       = (read_gray_q != write_gray_synced);
  assign read_data        = storage_q[read_binary_q];
  assign pop              = read_enable && read_valid;
  assign read_binary_next = {read_gray_q[POINTER_W-1], read_binary_q} + 1'b1;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (pop) begin
      read_binary_q <= read_binary_next[POINTER_W-2:0];
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // ----------------------------------------------------------------
  // Crossing checks
  // ----------------------------------------------------------------

  // The T - K limits of the pointer buses hold only while each pointer steps one bit at a time,
  // and the 2 T - K of the words only while a word keeps still until it has been read. The second
  // check takes the read pointer across the crossing, which a simulation may do.
  assert property (@(posedge write_clock) disable iff (!write_reset_n)
                   $countones(write_gray_q ^ $past(write_gray_q)) <= 1)
    else $error("fft_fifo: write_gray_q changed in more than one bit at a sample edge");
  assert property (@(posedge read_clock) disable iff (!read_reset_n)
                   $countones(read_gray_q ^ $past(read_gray_q)) <= 1)
    else $error("fft_fifo: read_gray_q changed in more than one bit at a core edge");
  assert property (@(posedge write_clock) disable iff (!write_reset_n || !read_reset_n)
                   push |-> ({write_gray_q[POINTER_W-1], write_binary_q} - {read_gray_q[POINTER_W-1], read_binary_q})
                            != POINTER_W'(DEPTH))
    else $error("fft_fifo: a word was written over one that had not been read");

endmodule
