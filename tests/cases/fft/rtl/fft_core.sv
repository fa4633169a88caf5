// ------------------------------------------------------------------
// fft_core.sv  Frame control, banks, passes and read-out
// ------------------------------------------------------------------

module fft_core #(
  parameter  int PASSES     = 5,
  parameter  int DATA_W     = 16,
  parameter  int TW_W       = 18,
  parameter  int RAM_DEPTH  = 256,
  parameter  int RAM_W      = 32,
  parameter  bit ROUND_EVEN = 1'b0,
  localparam int WORD_W     = 2 * (PASSES - 1),
  localparam int INDEX_W    = 2 * PASSES,
  localparam int PASS_W     = $clog2(PASSES),
  localparam int SAMPLE_W   = 2 * DATA_W,
  localparam int TWIDDLE_W  = 6 * TW_W,
  localparam int BUS_W      = WORD_W + 2 + RAM_W
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                fifo_valid,
  input  logic [SAMPLE_W:0]   fifo_data,
  output logic                fifo_pop,

  input  logic                config_inverse_q,
  input  logic                config_offset_q,
  input  logic [2*PASSES-1:0] config_schedule_q,

  output logic                core_alive_q,
  output logic                core_busy_q,
  input  logic                busy_acknowledge_q,
  output logic                busy_acknowledged,

  input  logic                twiddle_request_q,
  input  logic [BUS_W-1:0]    twiddle_bus_q,
  output logic                twiddle_acknowledge_q,

  input  logic                output_take_q,
  output logic                handoff_valid_q,
  output logic                handoff_first_q,
  output logic [DATA_W-1:0]   handoff_re_q,
  output logic [DATA_W-1:0]   handoff_im_q
);

  typedef enum logic [2:0] {
    IDLE,
    ACQUIRE,
    LOAD,
    FULL,
    PASS
  } state_t;

  state_t state_q;

  // ----------------------------------------------------------------
  // Status and handshakes
  // ----------------------------------------------------------------

  logic twiddle_requested;
  logic twiddle_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) core_alive_q <= 1'b0;
    else          core_alive_q <= 1'b1;
  end

  fft_sync #(.WIDTH(1)) u_busy_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (busy_acknowledge_q),
    .data_out (busy_acknowledged)
  );

  fft_sync #(.WIDTH(1)) u_twiddle_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (twiddle_request_q),
    .data_out (twiddle_requested)
  );

  // Twiddle SRAMs are written only while the core is idle, to keep a pass from reading a partial table.
  assign twiddle_write = (twiddle_requested != twiddle_acknowledge_q) && !core_busy_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)           twiddle_acknowledge_q <= 1'b0;
    else if (twiddle_write) twiddle_acknowledge_q <= twiddle_requested;
  end

  // ----------------------------------------------------------------
  // Frame load
  // ----------------------------------------------------------------

  logic                load_started_q;
  logic [INDEX_W-1:0]  load_index_q;
  logic                load_write_q;
  logic [INDEX_W-1:0]  load_address_q;
  logic [SAMPLE_W-1:0] load_data_q;
  logic                load_accept;
  logic                load_complete;
  logic [INDEX_W-1:0]  load_address;
  logic [1:0]          load_memory;

  assign fifo_pop      = (state_q == LOAD) && fifo_valid;
  assign load_accept   = fifo_pop && (fifo_data[SAMPLE_W] || load_started_q);
  assign load_address  = fifo_data[SAMPLE_W] ? '0 : load_index_q;
  assign load_complete = load_accept && (&load_address);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_started_q <= 1'b0;
      load_index_q   <= '0;
      load_write_q   <= 1'b0;
    end else begin
      load_write_q <= load_accept;
      if (load_accept) begin
        load_started_q <= !load_complete;
        load_index_q   <= load_address + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    load_address_q <= load_address;
    load_data_q    <= fifo_data[SAMPLE_W-1:0];
  end

  always_comb begin
    load_memory = 2'd0;
    for (int digit = 0; digit < PASSES; digit++) begin
      load_memory = load_memory + load_address_q[2*digit +: 2];
    end
  end

  // ----------------------------------------------------------------
  // Pass sequencing
  // ----------------------------------------------------------------

  logic [PASS_W-1:0]      pass_q;
  logic                   reading_q;
  logic                   read_issue;
  logic                   pass_write;
  logic                   pass_done;
  logic [3:0][WORD_W-1:0] read_word;
  logic [1:0]             read_rotation;
  logic [WORD_W-1:0]      read_entry;
  logic                   read_last;
  logic [3:0][WORD_W-1:0] write_word;
  logic [1:0]             write_rotation;
  logic                   write_last;

  assign read_issue = (state_q == PASS) && reading_q;
  assign pass_done  = pass_write && write_last;

  fft_address #(.PASSES(PASSES)) u_read_address (
    .clock         (clock),
    .reset_n       (reset_n),
    .step          (read_issue),
    .pass          (pass_q),
    .word          (read_word),
    .rotation      (read_rotation),
    .twiddle_entry (read_entry),
    .last          (read_last)
  );

  // The write generator steps once for every result and trails the reader by the pipeline depth.
  fft_address #(.PASSES(PASSES)) u_write_address (
    .clock         (clock),
    .reset_n       (reset_n),
    .step          (pass_write),
    .pass          (pass_q),
    .word          (write_word),
    .rotation      (write_rotation),
    // verilator lint_off PINCONNECTEMPTY
    // Writes need no twiddle entry.
    .twiddle_entry (),
    // verilator lint_on PINCONNECTEMPTY
    .last          (write_last)
  );

  // ----------------------------------------------------------------
  // Read-out sequencing
  // ----------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic                        readout_reading_q;
  logic [INDEX_W-1:0]          readout_index_q;
  logic [2:0]                  readout_credit_q;
  logic                        readout_issue;
  logic [WORD_W-1:0]           readout_word;
  logic [1:0]                  readout_memory;
  logic [2:0]                  readout_flight_q;
  logic [2:0][1:0]             readout_memory_q;
  logic [2:0]                  readout_first_q;
  logic                        readout_busy;
  logic                        bank_b_free;

  logic [QUEUE_DEPTH-1:0][SAMPLE_W:0] queue_q;
  logic [1:0]                  queue_head_q;
  logic [1:0]                  queue_tail_q;
  logic [2:0]                  queue_count_q;
  logic                        queue_push;
  logic                        queue_pop;
  logic [SAMPLE_W:0]           queue_entry;
  logic                        handoff_load;
  logic                        output_phase_q;

  assign readout_issue = readout_reading_q && (readout_credit_q != 3'(QUEUE_DEPTH));
  assign bank_b_free   = !readout_reading_q && (readout_flight_q == '0);
  assign readout_busy  = !bank_b_free || (queue_count_q != '0) || handoff_valid_q;

  // Output index n reads address digit_reverse(n), whose memory is the digit sum of n
  always_comb begin
    readout_memory = 2'd0;
    for (int digit = 0; digit < PASSES; digit++) begin
      readout_memory = readout_memory + readout_index_q[2*digit +: 2];
    end
    for (int digit = 1; digit < PASSES; digit++) begin
      readout_word[2*(digit-1) +: 2] = readout_index_q[2*(PASSES-1-digit) +: 2];
    end
  end

  // ----------------------------------------------------------------
  // Frame control
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q           <= IDLE;
      core_busy_q       <= 1'b0;
      pass_q            <= '0;
      reading_q         <= 1'b0;
      readout_reading_q <= 1'b0;
      readout_index_q   <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (fifo_valid && !busy_acknowledged) begin
            core_busy_q <= 1'b1;
            state_q     <= ACQUIRE;
          end
        end

        ACQUIRE: begin
          if (busy_acknowledged) state_q <= LOAD;
        end

        LOAD: begin
          if (load_complete) begin
            state_q <= FULL;
          end else if (!load_started_q && !fifo_valid && !readout_busy) begin
            core_busy_q <= 1'b0;
            state_q     <= IDLE;
          end
        end

        FULL: begin
          if (bank_b_free && !load_write_q) begin
            state_q   <= PASS;
            pass_q    <= '0;
            reading_q <= 1'b1;
          end
        end

        PASS: begin
          if (read_issue && read_last) reading_q <= 1'b0;
          if (pass_done) begin
            if (pass_q == PASS_W'(PASSES - 1)) begin
              state_q           <= LOAD;
              readout_reading_q <= 1'b1;
            end else begin
              pass_q    <= pass_q + 1'b1;
              reading_q <= 1'b1;
            end
          end
        end

        default: state_q <= IDLE;
      endcase

      if (readout_issue) begin
        readout_index_q <= readout_index_q + 1'b1;
        if (&readout_index_q) readout_reading_q <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM port registers
  // ----------------------------------------------------------------

  logic                       pass_read_a, pass_read_b, pass_write_a, pass_write_b;
  logic [3:0][SAMPLE_W-1:0]   result_lanes;
  logic [3:0][RAM_W-1:0]      result_word;
  logic [1:0]                 twiddle_read_q;
  logic [1:0][WORD_W-1:0]     twiddle_entry_q;

  logic [3:0]                 bank_a_ce, bank_a_we, bank_b_ce, bank_b_we, twiddle_ce, twiddle_we;
  logic [3:0][WORD_W-1:0]     bank_a_addr, bank_b_addr, twiddle_addr;
  logic [3:0][RAM_W-1:0]      bank_a_wdata, bank_b_wdata, twiddle_wdata;

  logic [3:0]                 bank_a_ce_q, bank_a_we_q, bank_b_ce_q, bank_b_we_q, twiddle_ce_q, twiddle_we_q;
  logic [3:0][WORD_W-1:0]     bank_a_addr_q, bank_b_addr_q, twiddle_addr_q;
  logic [3:0][RAM_W-1:0]      bank_a_wdata_q, bank_b_wdata_q, twiddle_wdata_q;
  logic [3:0][RAM_W-1:0]      bank_a_rdata, bank_b_rdata, twiddle_rdata;

  // Even passes read bank A and write bank B, odd passes the reverse
  assign pass_read_a  = read_issue && !pass_q[0];
  assign pass_read_b  = read_issue &&  pass_q[0];
  assign pass_write_a = pass_write &&  pass_q[0];
  assign pass_write_b = pass_write && !pass_q[0];

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      result_word[memory] = RAM_W'(result_lanes[2'(memory) - write_rotation]);

      bank_a_ce[memory]    = pass_read_a || pass_write_a || (load_write_q && load_memory == 2'(memory));
      bank_a_we[memory]    = pass_write_a || (load_write_q && load_memory == 2'(memory));
      bank_a_addr[memory]  = pass_write_a ? write_word[memory] :
                             pass_read_a  ? read_word[memory]  : load_address_q[INDEX_W-1:2];
      bank_a_wdata[memory] = pass_write_a ? result_word[memory] : RAM_W'(load_data_q);

      bank_b_ce[memory]    = pass_read_b || pass_write_b || (readout_issue && readout_memory == 2'(memory));
      bank_b_we[memory]    = pass_write_b;
      bank_b_addr[memory]  = pass_write_b ? write_word[memory] :
                             pass_read_b  ? read_word[memory]  : readout_word;
      bank_b_wdata[memory] = result_word[memory];

      twiddle_ce[memory]    = twiddle_read_q[1] || (twiddle_write && twiddle_bus_q[RAM_W +: 2] == 2'(memory));
      twiddle_we[memory]    = !twiddle_read_q[1] && twiddle_write;
      twiddle_addr[memory]  = twiddle_read_q[1] ? twiddle_entry_q[1] : twiddle_bus_q[BUS_W-1 -: WORD_W];
      twiddle_wdata[memory] = twiddle_write ? twiddle_bus_q[RAM_W-1:0] : twiddle_wdata_q[memory];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_a_ce_q    <= '0;
      bank_a_we_q    <= '0;
      bank_b_ce_q    <= '0;
      bank_b_we_q    <= '0;
      twiddle_ce_q   <= '0;
      twiddle_we_q   <= '0;
      twiddle_read_q <= '0;
    end else begin
      bank_a_ce_q    <= bank_a_ce;
      bank_a_we_q    <= bank_a_we;
      bank_b_ce_q    <= bank_b_ce;
      bank_b_we_q    <= bank_b_we;
      twiddle_ce_q   <= twiddle_ce;
      twiddle_we_q   <= twiddle_we & twiddle_ce;
      twiddle_read_q <= {twiddle_read_q[0], read_issue};
    end
  end

  always_ff @(posedge clock) begin
    bank_a_addr_q   <= bank_a_addr;
    bank_a_wdata_q  <= bank_a_wdata;
    bank_b_addr_q   <= bank_b_addr;
    bank_b_wdata_q  <= bank_b_wdata;
    twiddle_addr_q  <= twiddle_addr;
    twiddle_wdata_q <= twiddle_wdata;
    twiddle_entry_q <= {twiddle_entry_q[0], read_entry};
  end

  // ----------------------------------------------------------------
  // SRAMs
  // ----------------------------------------------------------------

  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_a_ram0 (
    .clock (clock), .addr (bank_a_addr_q[0]), .ce (bank_a_ce_q[0]), .we (bank_a_we_q[0]),
    .wdata (bank_a_wdata_q[0]), .rdata (bank_a_rdata[0])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_a_ram1 (
    .clock (clock), .addr (bank_a_addr_q[1]), .ce (bank_a_ce_q[1]), .we (bank_a_we_q[1]),
    .wdata (bank_a_wdata_q[1]), .rdata (bank_a_rdata[1])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_a_ram2 (
    .clock (clock), .addr (bank_a_addr_q[2]), .ce (bank_a_ce_q[2]), .we (bank_a_we_q[2]),
    .wdata (bank_a_wdata_q[2]), .rdata (bank_a_rdata[2])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_a_ram3 (
    .clock (clock), .addr (bank_a_addr_q[3]), .ce (bank_a_ce_q[3]), .we (bank_a_we_q[3]),
    .wdata (bank_a_wdata_q[3]), .rdata (bank_a_rdata[3])
  );

  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_b_ram0 (
    .clock (clock), .addr (bank_b_addr_q[0]), .ce (bank_b_ce_q[0]), .we (bank_b_we_q[0]),
    .wdata (bank_b_wdata_q[0]), .rdata (bank_b_rdata[0])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_b_ram1 (
    .clock (clock), .addr (bank_b_addr_q[1]), .ce (bank_b_ce_q[1]), .we (bank_b_we_q[1]),
    .wdata (bank_b_wdata_q[1]), .rdata (bank_b_rdata[1])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_b_ram2 (
    .clock (clock), .addr (bank_b_addr_q[2]), .ce (bank_b_ce_q[2]), .we (bank_b_we_q[2]),
    .wdata (bank_b_wdata_q[2]), .rdata (bank_b_rdata[2])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_bank_b_ram3 (
    .clock (clock), .addr (bank_b_addr_q[3]), .ce (bank_b_ce_q[3]), .we (bank_b_we_q[3]),
    .wdata (bank_b_wdata_q[3]), .rdata (bank_b_rdata[3])
  );

  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_twiddle_ram0 (
    .clock (clock), .addr (twiddle_addr_q[0]), .ce (twiddle_ce_q[0]), .we (twiddle_we_q[0]),
    .wdata (twiddle_wdata_q[0]), .rdata (twiddle_rdata[0])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_twiddle_ram1 (
    .clock (clock), .addr (twiddle_addr_q[1]), .ce (twiddle_ce_q[1]), .we (twiddle_we_q[1]),
    .wdata (twiddle_wdata_q[1]), .rdata (twiddle_rdata[1])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_twiddle_ram2 (
    .clock (clock), .addr (twiddle_addr_q[2]), .ce (twiddle_ce_q[2]), .we (twiddle_we_q[2]),
    .wdata (twiddle_wdata_q[2]), .rdata (twiddle_rdata[2])
  );
  fft_ram #(.DEPTH(RAM_DEPTH), .WIDTH(RAM_W), .ADDR_W(WORD_W)) u_twiddle_ram3 (
    .clock (clock), .addr (twiddle_addr_q[3]), .ce (twiddle_ce_q[3]), .we (twiddle_we_q[3]),
    .wdata (twiddle_wdata_q[3]), .rdata (twiddle_rdata[3])
  );

  // ----------------------------------------------------------------
  // SRAM output registers
  // ----------------------------------------------------------------

  logic [3:0][SAMPLE_W-1:0] read_data_q;
  logic [TWIDDLE_W-1:0]     twiddle_data_q;
  logic                     read_select_b_q;
  logic [1:0]               pass_flight_q;
  logic [1:0][1:0]          rotation_q;
  logic                     read_valid_q;
  logic [1:0]               read_rotation_q;
  // verilator lint_off UNUSEDSIGNAL
  // Bits above the six twiddle parts are padding.
  logic [4*RAM_W-1:0]       twiddle_entry_data;
  // verilator lint_on UNUSEDSIGNAL

  // Read data registers have no enable because their valid bits travel alongside.
  assign twiddle_entry_data = {twiddle_rdata[3], twiddle_rdata[2], twiddle_rdata[1], twiddle_rdata[0]};

  always_ff @(posedge clock) begin
    for (int memory = 0; memory < 4; memory++) begin
      read_data_q[memory] <= read_select_b_q ? bank_b_rdata[memory][SAMPLE_W-1:0]
                                             : bank_a_rdata[memory][SAMPLE_W-1:0];
    end
    twiddle_data_q  <= twiddle_entry_data[TWIDDLE_W-1:0];
    rotation_q      <= {rotation_q[0], read_rotation};
    read_rotation_q <= rotation_q[1];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_select_b_q <= 1'b0;
      pass_flight_q   <= '0;
      read_valid_q    <= 1'b0;
    end else begin
      read_select_b_q <= |(bank_b_ce_q & ~bank_b_we_q);
      pass_flight_q   <= {pass_flight_q[0], read_issue};
      read_valid_q    <= pass_flight_q[1];
    end
  end

  // ----------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------

  fft_butterfly #(.DATA_W(DATA_W), .TW_W(TW_W), .ROUND_EVEN(ROUND_EVEN)) u_butterfly (
    .clock       (clock),
    .reset_n     (reset_n),
    .in_valid    (read_valid_q),
    .in_rotation (read_rotation_q),
    .in_lanes    (read_data_q),
    .twiddle     (twiddle_data_q),
    .inverse     (config_inverse_q),
    .shift       (config_schedule_q[{pass_q, 1'b0} +: 2]),
    .out_valid   (pass_write),
    .out_lanes   (result_lanes)
  );

  // ----------------------------------------------------------------
  // Read-out queue and handoff
  // ----------------------------------------------------------------

  // Words enter the queue with their output format applied, because the offset bit may change once the core is idle.
  assign queue_push  = readout_flight_q[2];
  assign queue_entry = {readout_first_q[2],
                        read_data_q[readout_memory_q[2]] ^ {config_offset_q, {(DATA_W-1){1'b0}},
                                                            config_offset_q, {(DATA_W-1){1'b0}}}};

  // The handoff changes only on core edges where out_clock falls. The output registers sample it on
  // the rising edges in between.
  assign handoff_load = output_phase_q && (!handoff_valid_q || output_take_q);
  assign queue_pop    = handoff_load && (queue_count_q != '0);

  // Copy of out_divider_q, to keep data logic off the output clock net
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) output_phase_q <= 1'b0;
    else          output_phase_q <= !output_phase_q;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readout_credit_q <= '0;
      readout_flight_q <= '0;
      queue_head_q     <= '0;
      queue_tail_q     <= '0;
      queue_count_q    <= '0;
      handoff_valid_q  <= 1'b0;
    end else begin
      readout_credit_q <= readout_credit_q + 3'(readout_issue) - 3'(queue_pop);
      readout_flight_q <= {readout_flight_q[1:0], readout_issue};
      queue_count_q    <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
      if (queue_push)   queue_tail_q    <= queue_tail_q + 1'b1;
      if (queue_pop)    queue_head_q    <= queue_head_q + 1'b1;
      if (handoff_load) handoff_valid_q <= queue_pop;
    end
  end

  always_ff @(posedge clock) begin
    readout_memory_q <= {readout_memory_q[1:0], readout_memory};
    readout_first_q  <= {readout_first_q[1:0], readout_index_q == '0};
    if (queue_push) queue_q[queue_tail_q] <= queue_entry;
    if (queue_pop) begin
      {handoff_first_q, handoff_im_q, handoff_re_q} <= queue_q[queue_head_q];
    end
  end

  // ----------------------------------------------------------------
  // Port conflict checks
  // ----------------------------------------------------------------

  // Checked out of reset only, since the datapath registers start random
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(read_issue && (load_write_q || readout_issue)))
    else $error("fft_core: pass read collides with a load or read-out access");
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(pass_write && (load_write_q || readout_issue)))
    else $error("fft_core: pass write collides with a load or read-out access");
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(twiddle_read_q[1] && twiddle_write))
    else $error("fft_core: twiddle read collides with a host write");
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(queue_push && queue_count_q == 3'(QUEUE_DEPTH)))
    else $error("fft_core: read-out queue overflow");

  // Handoff load edges
  // The SDCs check hold on the handoff paths against the out_clk edge one core period before the
  // launch, which holds only while the handoff keeps still at the edges where out_clk rises.
  assert property (@(posedge clock) disable iff (!reset_n)
                   !output_phase_q |=> $stable({handoff_valid_q, handoff_first_q, handoff_re_q, handoff_im_q}))
    else $error("fft_core: handoff changed at a core edge where out_clk rises");

endmodule
