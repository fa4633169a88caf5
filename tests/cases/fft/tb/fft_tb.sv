// ------------------------------------------------------------------
// fft_tb.sv  Self-checking testbench of the FFT engine
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The define FFT_REDUCED selects the reduced parameter set in the engine and in the bench
// alike, and without it both take the full set. The engine has no define for the CI set, so
// with FFT_CI the bench passes that set to the engine as parameters, and this bench cannot
// run on a netlist of the CI size. The define FFT_ROUND_EVEN selects the engine's rounding
// half to even and the vectors generated for it. The vectors are read from FFT_VECTOR_DIR,
// which the plusarg +vectors=DIR overrides.
`ifndef FFT_VECTOR_DIR
`ifdef FFT_ROUND_EVEN
`ifdef FFT_CI
`define FFT_VECTOR_DIR "tests/cases/fft/tb/vectors/ci-even"
`elsif FFT_REDUCED
`define FFT_VECTOR_DIR "tests/cases/fft/tb/vectors/reduced-even"
`else
`define FFT_VECTOR_DIR "build/fft/vectors/full-even"
`endif
`else
`ifdef FFT_CI
`define FFT_VECTOR_DIR "tests/cases/fft/tb/vectors/ci"
`elsif FFT_REDUCED
`define FFT_VECTOR_DIR "tests/cases/fft/tb/vectors/reduced"
`else
`define FFT_VECTOR_DIR "build/fft/vectors/full"
`endif
`endif
`endif

module fft_tb;

  // ------------------------------------------------------------------
  // Parameter sets
  // ------------------------------------------------------------------

`ifdef FFT_CI
  localparam int PASSES    = 3;
  localparam int DATA_W    = 3;
  localparam int TW_W      = 4;
  localparam int RAM_DEPTH = 64;
  localparam int RAM_W     = 6;
  localparam int FRAMES    = 8;
`elsif FFT_REDUCED
  localparam int PASSES    = 3;
  localparam int DATA_W    = 10;
  localparam int RAM_W     = 21;
  localparam int FRAMES    = 8;
`else
  localparam int PASSES    = 5;
  localparam int DATA_W    = 16;
  localparam int RAM_W     = 32;
  localparam int FRAMES    = 4;
`endif

  parameter real SAMPLE_RATIO = 2.5;

  localparam int N           = 4 ** PASSES;
  localparam int WORDS       = N / 4;
  localparam int HOST_ADDR_W = $clog2(WORDS) + 3;
  localparam int SAMPLE_W    = 2 * DATA_W;
  localparam int CONFIGS     = 3;
  localparam int ERROR_LIMIT = 10;

  // Ports stay not ready for at least this many sample edges after a reset release:
  // two for the sample-side synchronizer, then two for the alive flag's synchronizer.
  localparam int RELEASE_EDGES = 4;

  // Written again right after each reset, with the value it already holds
  localparam int REWRITE_ADDRESS = 5;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic                   sample_clk   = 1'b0;
  logic                   core_clk     = 1'b0;
  logic                   bringup      = 1'b0;
  logic                   rst_sample_n = 1'b1;
  logic                   rst_core_n   = 1'b1;
  logic                   in_valid     = 1'b0;
  logic                   in_first     = 1'b0;
  logic [DATA_W-1:0]      in_re        = '0;
  logic [DATA_W-1:0]      in_im        = '0;
  logic                   host_valid   = 1'b0;
  logic [HOST_ADDR_W-1:0] host_addr    = '0;
  logic [RAM_W-1:0]       host_wdata   = '0;
  logic                   out_ready    = 1'b0;
  wire                    in_ready;
  wire                    host_ready;
  wire                    out_clk;
  wire                    out_valid;
  wire                    out_first;
  wire  [DATA_W-1:0]      out_re;
  wire  [DATA_W-1:0]      out_im;

`ifdef FFT_CI
  fft_engine #(
    .PASSES    (PASSES),
    .DATA_W    (DATA_W),
    .TW_W      (TW_W),
    .RAM_DEPTH (RAM_DEPTH),
    .RAM_W     (RAM_W)
  ) dut (
`else
  fft_engine dut (
`endif
    .sample_clk   (sample_clk),
    .core_clk     (core_clk),
    .bringup      (bringup),
    .rst_sample_n (rst_sample_n),
    .rst_core_n   (rst_core_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_first     (in_first),
    .in_re        (in_re),
    .in_im        (in_im),
    .host_valid   (host_valid),
    .host_ready   (host_ready),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .out_clk      (out_clk),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_first    (out_first),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [31:0]         layout_words   [0:2];
  logic [RAM_W-1:0]    twiddle_words  [0:4*WORDS-1];
  logic [RAM_W-1:0]    config_words   [0:2*CONFIGS-1];
  logic [SAMPLE_W-1:0] frame_words    [0:FRAMES*N-1];
  logic [SAMPLE_W-1:0] expected_words [0:CONFIGS*FRAMES*N-1];

  typedef struct packed {
    logic                first;
    logic [SAMPLE_W-1:0] sample;
    logic                last;
    int                  frame;
    int                  config_id;
    int                  epoch;
  } input_word_t;

  typedef struct packed {
    logic [HOST_ADDR_W-1:0] address;
    logic [RAM_W-1:0]       data;
    int                     epoch;
  } host_word_t;

  typedef struct packed {
    int frame;
    int config_id;
    int epoch;
  } frame_tag_t;

  input_word_t input_queue[$];
  host_word_t  host_queue[$];
  frame_tag_t  expected_queue[$];

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  string       test_name            = "workload";
  string       vector_dir           = `FFT_VECTOR_DIR;
  int          seed                 = 1;
  real         core_period_ns       = 1.0;
  real         sample_period_ns     = 2.5;
  int          epoch                = 0;
  int          errors               = 0;
  int          frames_checked       = 0;
  int          frames_required      = 1;
  int          frames_sent          = 0;
  int          input_gap_percent    = 0;
  int          output_stall_percent = 0;
  int          output_burst_percent = 3;
  int unsigned sample_random        = 32'h1;
  int unsigned output_random        = 32'h1;
  real         first_input_ns       = -1.0;
  real         last_output_ns       = 0.0;
  real         last_frame_ns        = -1.0;
  int          frame_cycles_min     = 0;
  int          frame_cycles_max     = 0;
  real         last_progress_ns     = 0.0;
  real         stall_limit_ns       = 0.0;

  int          release_edges        = 0;
  logic        powered_up           = 1'b0;
  input_word_t current_input        = '0;
  logic        input_taken          = 1'b0;
  host_word_t  current_host         = '0;
  logic        host_taken           = 1'b0;
  logic        twiddle_taken        = 1'b0;
  logic        host_direct          = 1'b0;
  int          host_enqueued        = 0;
  int          host_transfers       = 0;
  int          host_settled         = 0;
  int          host_dropped         = 0;
  int          monitor_epoch        = 0;
  int          word_index           = 0;
  int          output_burst         = 0;

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  function automatic void finish_run();
    real core_cycle_ns;
    core_cycle_ns = bringup ? sample_period_ns : core_period_ns;
    $display("fft_tb: %0d frames checked, %0d errors", frames_checked, errors);
    if (first_input_ns >= 0.0)
      $display("FIGURE cycles %0d", $rtoi((last_output_ns - first_input_ns) / core_cycle_ns + 0.5));
    if (frame_cycles_max > 0) begin
      $display("FIGURE frame_period_min %0d", frame_cycles_min);
      $display("FIGURE frame_period_max %0d", frame_cycles_max);
    end
    if (errors == 0 && frames_checked >= frames_required && expected_queue.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("fft_tb: stopped after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic sample_chance(int percent);
    sample_random = next_random(sample_random);
    return (sample_random % 100) < percent;
  endfunction

  function automatic logic output_chance(int percent);
    output_random = next_random(output_random);
    return (output_random % 100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Sample ports
  // ------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge, between the rising edges
  // at which the engine acts, so a transfer is known half a cycle ahead of its edge.
  always @(negedge sample_clk) begin : sample_side
    logic resetting;
    logic hold_off;
    resetting = !rst_sample_n || !rst_core_n;

    // reset and release window
    if (resetting)
      release_edges = 0;
    hold_off = resetting || release_edges < RELEASE_EDGES;
    if (hold_off && (in_ready || host_ready))
      fail($sformatf("in_ready %0b host_ready %0b with reset inputs %0b%0b, %0d sample edges after release",
                     in_ready, host_ready, rst_sample_n, rst_core_n, release_edges));
    if (resetting && out_valid && powered_up)
      fail("out_valid 1 while a reset input is asserted");
    if (!resetting)
      release_edges++;

    // input port
    if (input_taken) begin
      in_valid    = 1'b0;
      input_taken = 1'b0;
    end
    if (in_valid && current_input.epoch != epoch)
      in_valid = 1'b0;
    while (input_queue.size() > 0 && input_queue[0].epoch != epoch)
      void'(input_queue.pop_front());
    if (!in_valid && input_queue.size() > 0 && !sample_chance(input_gap_percent)) begin
      current_input = input_queue.pop_front();
      in_valid = 1'b1;
      in_first = current_input.first;
      {in_re, in_im} = current_input.sample;
    end
    if (!in_valid)
      in_first = 1'b0;
    if (in_valid && in_ready && !resetting) begin
      input_taken = 1'b1;
      last_progress_ns = $realtime;
      if (first_input_ns < 0.0)
        first_input_ns = $realtime;
      if (current_input.last) begin
        expected_queue.push_back('{frame: current_input.frame, config_id: current_input.config_id,
                                   epoch: current_input.epoch});
        frames_sent++;
      end
    end

    // host port, left alone while a run drives it itself
    if (twiddle_taken && !resetting && host_ready)
      fail("host_ready 1 in the cycle after a twiddle write, before its acknowledge");
    twiddle_taken = 1'b0;
    if (!host_direct) begin
      if (host_taken) begin
        host_valid = 1'b0;
        host_taken = 1'b0;
      end
      if (host_valid && current_host.epoch != epoch) begin
        host_valid = 1'b0;
        host_dropped++;
      end
      while (host_queue.size() > 0 && host_queue[0].epoch != epoch) begin
        void'(host_queue.pop_front());
        host_dropped++;
      end
      if (!host_valid && host_queue.size() > 0) begin
        current_host = host_queue.pop_front();
        host_valid = 1'b1;
        host_addr  = current_host.address;
        host_wdata = current_host.data;
      end
      if (host_valid && host_ready && !resetting) begin
        host_taken = 1'b1;
        twiddle_taken = !current_host.address[HOST_ADDR_W-1];
        host_transfers++;
        last_progress_ns = $realtime;
      end else if (!host_valid && host_queue.size() == 0 && host_ready && !resetting) begin
        host_settled = host_transfers;
      end
    end

    // progress
    if ($realtime - last_progress_ns > stall_limit_ns) begin
      fail($sformatf("no transfer on any port for %0.0f ns", $realtime - last_progress_ns));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Output port
  // ------------------------------------------------------------------

  always @(negedge out_clk) begin : output_side
    logic resetting;
    frame_tag_t tag;
    logic [SAMPLE_W-1:0] expected;
    resetting = !rst_sample_n || !rst_core_n;

    if (monitor_epoch != epoch) begin
      monitor_epoch = epoch;
      word_index = 0;
    end
    while (expected_queue.size() > 0 && expected_queue[0].epoch != epoch)
      void'(expected_queue.pop_front());

    if (output_burst > 0) begin
      output_burst--;
      out_ready = 1'b0;
    end else if (output_chance(output_stall_percent)) begin
      out_ready = 1'b0;
      if (output_chance(output_burst_percent))
        output_burst = 20 + int'(next_random(output_random) % 180);
    end else begin
      out_ready = 1'b1;
    end

    if (out_valid && !resetting && powered_up) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("out_valid 1 with no frame due (out_first %0b, word %h)", out_first, {out_re, out_im}));
      end else if (out_ready) begin
        tag = expected_queue[0];
        expected = expected_words[(tag.config_id * FRAMES + tag.frame) * N + word_index];
        if ({out_re, out_im} !== expected || out_first !== (word_index == 0))
          fail($sformatf("frame %0d config %0d word %0d: expected out_first %0b out_re %h out_im %h, seen %0b %h %h",
                         tag.frame, tag.config_id, word_index, word_index == 0,
                         expected[SAMPLE_W-1:DATA_W], expected[DATA_W-1:0], out_first, out_re, out_im));
        last_output_ns = $realtime;
        last_progress_ns = $realtime;
        if (word_index == 0) frame_period();
        word_index++;
        if (word_index == N) begin
          word_index = 0;
          frames_checked++;
          void'(expected_queue.pop_front());
        end
      end
    end
  end

  always @(negedge core_clk) begin : core_side
    if ((!rst_sample_n || !rst_core_n) && out_valid && powered_up)
      fail("out_valid 1 while a reset input is asserted");
  end

  // Cycles between the first words of successive frames, in the core's own cycles
  function automatic void frame_period();
    int cycles;
    if (last_frame_ns >= 0.0) begin
      cycles = $rtoi(($realtime - last_frame_ns) / (bringup ? sample_period_ns : core_period_ns) + 0.5);
      if (frame_cycles_max == 0 || cycles < frame_cycles_min) frame_cycles_min = cycles;
      if (cycles > frame_cycles_max) frame_cycles_max = cycles;
    end
    last_frame_ns = $realtime;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic queue_frame(int frame, int config_id, int length = N);
    for (int index = 0; index < length; index++)
      input_queue.push_back('{first: index == 0, sample: frame_words[(frame % FRAMES) * N + index],
                              last: index == N - 1, frame: frame % FRAMES, config_id: config_id,
                              epoch: epoch});
  endtask

  task automatic queue_strays(int frame, int count);
    for (int index = 0; index < count; index++)
      input_queue.push_back('{first: 1'b0, sample: frame_words[(frame % FRAMES) * N + N - 1 - index],
                              last: 1'b0, frame: 0, config_id: 0, epoch: epoch});
  endtask

  task automatic host_write(logic [HOST_ADDR_W-1:0] address, logic [RAM_W-1:0] data);
    host_queue.push_back('{address: address, data: data, epoch: epoch});
    host_enqueued++;
  endtask

  task automatic load_twiddles();
    for (int address = 0; address < 4 * WORDS; address++)
      host_write(HOST_ADDR_W'(address), twiddle_words[address]);
  endtask

  task automatic write_config(int config_id);
    host_write({1'b1, {(HOST_ADDR_W-1){1'b0}}}, config_words[2 * config_id]);
    host_write({1'b1, {(HOST_ADDR_W-2){1'b0}}, 1'b1}, config_words[2 * config_id + 1]);
  endtask

  task automatic wait_host();
    do @(negedge sample_clk);
    while (host_settled + host_dropped != host_enqueued);
  endtask

  task automatic wait_sent();
    do @(negedge sample_clk);
    while (input_queue.size() > 0 || in_valid);
  endtask

  task automatic wait_done();
    do @(negedge sample_clk);
    while (input_queue.size() > 0 || in_valid || expected_queue.size() > 0);
    repeat (2 * N + 50) @(negedge sample_clk);
  endtask

  // Resets are asserted and released shortly after a rising sample edge, so the
  // release window is counted in whole sample cycles.
  task automatic release_resets();
    @(posedge sample_clk);
    #(0.2 * sample_period_ns);
    rst_sample_n = 1'b1;
    rst_core_n   = 1'b1;
  endtask

  // out_valid is judged only after the first release. From a random start the output
  // registers can keep their start value through the power-on reset in simulation,
  // because their clock is stopped and their synchronized reset may start low and so
  // make no edge.
  task automatic start_run();
    load_twiddles();
    repeat (6) @(posedge sample_clk);
    release_resets();
    powered_up = 1'b1;
    wait_host();
  endtask

  // The next frame and a twiddle write are presented from the reset on, so both are
  // waiting in the first cycle after the release.
  task automatic reset_in_traffic(logic sample_reset, int frame, int config_id);
    @(posedge sample_clk);
    #(0.2 * sample_period_ns);
    epoch++;
    if (sample_reset)
      rst_sample_n = 1'b0;
    else
      rst_core_n = 1'b0;
    $display("fft_tb: %s reset at %0t ps, %0d frames checked", sample_reset ? "sample" : "core", $realtime,
             frames_checked);
    queue_frame(frame, config_id);
    host_write(HOST_ADDR_W'(REWRITE_ADDRESS), twiddle_words[REWRITE_ADDRESS]);
    repeat (5) @(posedge sample_clk);
    #(0.2 * sample_period_ns);
    rst_sample_n = 1'b1;
    rst_core_n   = 1'b1;
  endtask

  task automatic wait_frames(int checked, int sent, int word);
    do @(negedge sample_clk);
    while (frames_checked < checked || frames_sent < sent || word_index < word);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_frames();
    start_run();
    for (int frame = 0; frame < FRAMES; frame++)
      queue_frame(frame, 0);
    frames_required = FRAMES;
    wait_done();
  endtask

  task automatic run_config();
    start_run();
    queue_frame(0, 0);
    queue_frame(1, 0);
    wait_sent();
    write_config(1);
    wait_host();
    for (int frame = 2; frame < 5; frame++)
      queue_frame(frame, 1);
    wait_sent();
    write_config(2);
    wait_host();
    for (int frame = 5; frame < 9; frame++)
      queue_frame(frame, 2);
    wait_sent();
    write_config(0);
    wait_host();
    queue_frame(1, 0);
    frames_required = 10;
    wait_done();
  endtask

  task automatic run_reset(logic sample_reset);
    int config_before;
    int config_after;
    config_before = sample_reset ? 1 : 2;
    config_after  = sample_reset ? 0 : 2;
    start_run();
    write_config(config_before);
    wait_host();
    for (int frame = 0; frame < 4; frame++)
      queue_frame(frame, config_before);

    wait_frames(1, 0, N / 3);
    reset_in_traffic(sample_reset, 4, config_after);
    queue_frame(5, config_after);

    wait_frames(frames_checked + 1, frames_sent + 2, 0);
    repeat (3) @(negedge sample_clk);
    reset_in_traffic(sample_reset, 6, config_after);
    queue_frame(7, config_after);
    frames_required = 4;
    wait_done();
  endtask

  // The host drives one write itself around a reset of rst_core_n alone. The reset falls
  // 0.2 sample cycles after rising sample edge 0, and the write is offered half a cycle
  // before each of the edges first to first + count - 1 and then withdrawn. From edge 1 on
  // host_ready is 0, so no transfer takes place there, and the write must leave no trace;
  // at edge 0 host_ready is 1, so the write is transferred and must take effect.
  task automatic core_reset_offer(int first, int count, logic [HOST_ADDR_W-1:0] address,
                                  logic [RAM_W-1:0] data);
    host_direct = 1'b1;
    for (int edge_index = 0; edge_index <= first + count; edge_index++) begin
      @(negedge sample_clk);
      host_valid = edge_index >= first && edge_index < first + count;
      host_addr  = address;
      host_wdata = data;
      if (host_valid && edge_index == 0 && !host_ready)
        fail("host_ready 0 before the core reset, with no frame and no write in the block");
      @(posedge sample_clk);
      if (edge_index == 0) begin
        #(0.2 * sample_period_ns);
        epoch++;
        rst_core_n = 1'b0;
        $display("fft_tb: core reset at %0t ps, write to %h offered at edges %0d to %0d",
                 $realtime, address, first, first + count - 1);
      end
    end
    repeat (5) @(posedge sample_clk);
    #(0.2 * sample_period_ns);
    rst_core_n = 1'b1;
    host_direct = 1'b0;
  endtask

  // Configuration 1 is written and then, around core resets, writes that are never
  // transferred: register 0 with the other inverse and offset, register 1 with another
  // schedule, and a wrong twiddle word. Each frame after them must come out with
  // configuration 1 and the loaded twiddles. Last, a write transferred at the edge
  // before the reset falls must take effect.
  task automatic run_reset_offer();
    logic [HOST_ADDR_W-1:0] register0;
    logic [HOST_ADDR_W-1:0] register1;
    register0 = {1'b1, {(HOST_ADDR_W-1){1'b0}}};
    register1 = {1'b1, {(HOST_ADDR_W-2){1'b0}}, 1'b1};
    start_run();
    write_config(1);
    wait_host();

    core_reset_offer(2, 1, register0, config_words[0]);
    queue_frame(0, 1);
    wait_done();
    core_reset_offer(1, 1, register0, config_words[0]);
    queue_frame(1, 1);
    wait_done();
    core_reset_offer(2, 2, register1, config_words[5]);
    queue_frame(2, 1);
    wait_done();
    core_reset_offer(2, 1, HOST_ADDR_W'(REWRITE_ADDRESS), ~twiddle_words[REWRITE_ADDRESS]);
    queue_frame(3, 1);
    wait_done();

    // Configuration 2: register 1 written normally, register 0 at the last open edge
    host_write(register1, config_words[5]);
    wait_host();
    core_reset_offer(0, 1, register0, config_words[4]);
    queue_frame(4, 2);
    frames_required = 5;
    wait_done();
  endtask

  task automatic run_framing();
    start_run();
    queue_strays(3, 5);
    queue_frame(0, 0, 20);
    queue_frame(1, 0);
    queue_strays(2, 3);
    queue_frame(2, 0, N - 1);
    queue_frame(3, 0);
    queue_frame(4, 0);
    frames_required = 3;
    wait_done();
  endtask

  task automatic run_skew();
    real drift [6] = '{0.0137, -0.0213, 0.0311, -0.0071, 0.0452, -0.0389};
    fork
      for (int step = 0; ; step++) begin
        repeat (53 + 17 * (step % 5)) @(negedge sample_clk);
        sample_period_ns = SAMPLE_RATIO * core_period_ns * (1.0 + drift[step % 6]);
      end
    join_none
    output_stall_percent = 10;
    start_run();
    for (int frame = 0; frame < FRAMES + 2; frame++)
      queue_frame(frame, 0);
    frames_required = FRAMES + 2;
    wait_done();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin : main
    real    sample_phase_ns;
    real    budget_ns;
    int     flag;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_dir));
    if ($value$plusargs("bringup=%d", flag))
      bringup = flag != 0;
    if (test_name == "bringup")
      bringup = 1'b1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    sample_period_ns = SAMPLE_RATIO * core_period_ns;
    sample_random = 32'h9e3779b9 ^ seed;
    output_random = 32'h7f4a7c15 ^ (seed * 31);
    stall_limit_ns = (8 * N + 1000) * sample_period_ns;
    budget_ns = (160 * WORDS + 14 * 12 * N + 5000) * sample_period_ns;

    $display("fft_tb: test %s, seed %0d, N %0d, core period %0.3f ns, sample period %0.3f ns, bringup %0b",
             test_name, seed, N, core_period_ns, sample_period_ns, bringup);

    // vectors
    $readmemh({vector_dir, "/layout.hex"}, layout_words);
    $readmemh({vector_dir, "/twiddles.hex"}, twiddle_words);
    $readmemh({vector_dir, "/configs.hex"}, config_words);
    $readmemh({vector_dir, "/frames.hex"}, frame_words);
    $readmemh({vector_dir, "/expected.hex"}, expected_words);
    if (layout_words[0] != N || layout_words[1] != FRAMES || layout_words[2] != CONFIGS) begin
      $display("ERROR: vectors in %s are for N %0d, %0d frames, %0d configurations", vector_dir,
               layout_words[0], layout_words[1], layout_words[2]);
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets fall shortly after time zero, before any clock edge. A reset that is
    // low from time zero makes no edge, and asynchronous resets would then not act on a
    // random start.
    #(0.05 * core_period_ns);
    rst_sample_n = 1'b0;
    rst_core_n   = 1'b0;

    // clocks and watchdog
    sample_phase_ns = 0.17 * core_period_ns;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(sample_phase_ns);
        forever #(sample_period_ns / 2.0) sample_clk = ~sample_clk;
      end
      begin
        #(budget_ns);
        fail($sformatf("watchdog after %0.0f ns", budget_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "bringup": run_frames();
      "stalls": begin
        input_gap_percent = 30;
        output_stall_percent = 40;
        run_frames();
      end
      "backpressure": begin
        output_stall_percent = 85;
        output_burst_percent = 0;
        run_frames();
      end
      "config":       run_config();
      "reset_sample": run_reset(1'b1);
      "reset_core":   run_reset(1'b0);
      "reset_offer":  run_reset_offer();
      "framing":      run_framing();
      "skew":         run_skew();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
