// Uberaba-MTI top-level testbench

`timescale 1ns/1ps

module mti_top_tb;

  // Sizes
  localparam int LANES = 12;
  localparam int BINS = 128 * LANES;
  localparam int SCAN_CHAINS = 4 * LANES + 3;
  localparam int LANE_LATENCY_MIN = 229;
  localparam int SYMBOL_LIMIT = 8200;
  localparam int DRAIN_LIMIT = 8920;
  localparam int MAX_SAMPLES = 8192;
  localparam int LINE_WORDS = 10;
  localparam int SWEEP_CYCLES = 256;
  localparam int RELEASE_TO_READY = 267;
  localparam int RELEASE_TO_READY_TEST = 265;
  localparam int PRINTED_ERRORS = 40;
  localparam int MAX_ERRORS = 400;
  localparam int HANG_CYCLES = 5000;
  localparam int LANE_CADENCE = 64;
  localparam int CADENCE_SETTLE = 12;
  localparam int DISPATCH_SETTLE = 40;
  localparam int BEHIND_MARGIN = 32;
  localparam int OUTPUT_QUEUE_DEPTH = 4;
  localparam int BYPASS_LEAD = 2;
  localparam int TRACE_EDGES = 800;
  localparam int PHASES = 7;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_FORGET = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BINS_IN = 16'h000C;
  localparam logic [15:0] ADDR_BINS_OUT = 16'h0010;
  localparam logic [15:0] ADDR_SAT_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_RANGE_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_ORDER_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_LANE_COUNT = 16'h0020;

  // STATUS fields
  localparam logic [31:0] STATUS_CORE_RESET = 32'h01;
  localparam logic [31:0] STATUS_CLEAR_BUSY = 32'h02;
  localparam logic [31:0] STATUS_ORDER_ERROR = 32'h04;
  localparam logic [31:0] STATUS_RANGE_ERROR = 32'h08;
  localparam logic [31:0] STATUS_SATURATED = 32'h10;
  localparam logic [31:0] STATUS_MIRROR_VALID = 32'h20;
  localparam logic [31:0] STATUS_MIRRORED = STATUS_ORDER_ERROR | STATUS_RANGE_ERROR | STATUS_SATURATED;

  // Case line flags
  localparam logic [15:0] FLAG_VALID = 16'h0001;
  localparam logic [15:0] FLAG_SYMBOL_START = 16'h0002;
  localparam logic [15:0] FLAG_TRIGGER = 16'h0004;
  localparam logic [15:0] FLAG_EVENT_SYMBOL = 16'h0008;
  localparam logic [15:0] FLAG_AFTER_EVENT = 16'h0010;
  localparam logic [15:0] FLAG_SAT_OLD = 16'h0020;
  localparam logic [15:0] FLAG_SAT_NEW = 16'h0040;
  localparam logic [15:0] FLAG_WARM_UP = 16'h0080;
  localparam logic [15:0] FLAG_FIRST_RESIDUAL = 16'h0100;

  // Sink patterns
  localparam int SINK_PERCENT = 0;
  localparam int SINK_TOGGLE = 1;
  localparam int SINK_RUNS = 2;

  // Event kinds
  localparam int EVENT_NONE = 0;
  localparam int EVENT_CONFIG = 1;
  localparam int EVENT_CLEAR = 2;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  logic in_ready;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [10:0] in_bin;
  logic out_valid;
  logic out_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [15:0] out_power;
  logic cfg_clk;
  logic cfg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mti_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_bin     (in_bin),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_power  (out_power),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Options
  string test_name;
  int unsigned seed;
  real core_period;
  real cfg_period;
  real cfg_drive;
  real cfg_offset;
  int sweep_core_points;
  int sweep_core_step;
  int sweep_cfg_points;
  int sweep_both_points;
  int random_iterations;

  // Start flags, set by their declarations because gate-level runs randomise the rest at time 0
  bit started = 1'b0;
  bit checks_armed = 1'b0;
  bit request_pending = 1'b0;
  bit test_mode_run = 1'b0;

  // Bench state
  int errors;
  int error_kinds [string];
  longint core_cycle;
  longint cfg_cycle;
  real last_cfg_edge;
  int unsigned random_state;
  int unsigned scan_state;
  longint results_total;
  longint reads_total;
  longint last_progress_cycle;

  // Random numbers
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic real random_phase(real period, real margin_before, real margin_after);
    return margin_before + (period - margin_before - margin_after) * real'(random_next() % 1000) / 1000.0;
  endfunction

  // Error reporting
  task automatic finish_bench();
    $display("mti_top_tb: test=%s: %0d results checked, %0d register reads checked, %0d errors", test_name,
             results_total, reads_total, errors);
    $display("mti_top_tb: test=%s: %0d samples dropped by core resets", test_name, dropped_total);
    foreach (error_kinds[kind]) begin
      $display("mti_top_tb: %0d errors of the check: %s", error_kinds[kind], kind);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(string message, string kind = "other");
    errors++;
    if (error_kinds.exists(kind)) begin
      error_kinds[kind]++;
    end else begin
      error_kinds[kind] = 1;
    end
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR [core cycle %0d, %0.3f ns] %s", core_cycle, $realtime, message);
    end else if (errors == PRINTED_ERRORS + 1) begin
      $display("mti_top_tb: further errors are counted but not printed");
    end
    if (errors >= MAX_ERRORS) begin
      $display("mti_top_tb: too many errors, stopping");
      finish_bench();
    end
  endtask

  // Clocks
  // Outputs are sampled and core inputs driven at the falling edge, so that every value is stable at the rising
  // edge. Resets are therefore asserted and released in the first half of a cycle, except where a run sweeps the
  // phase on purpose.
  task automatic run_core_clock();
    forever begin
      core_clk = 1'b1;
      core_cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_offset);
    forever begin
      cfg_clk = 1'b1;
      cfg_cycle++;
      last_cfg_edge = $realtime;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  endtask

  // Scan inputs
  // Drive every scan_in bit with a fresh random value in every core cycle, from a generator of its own so that the
  // source and sink draws stay as they are. With scan_en at 0 the values must never reach a result, which backs the
  // false paths that the functional-mode constraints set on the chains.
  function automatic logic [SCAN_CHAINS-1:0] scan_random();
    logic [63:0] bits;
    for (int half = 0; half < 2; half++) begin
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 17;
      scan_state ^= scan_state << 5;
      bits[32 * half +: 32] = scan_state;
    end
    return bits[SCAN_CHAINS-1:0];
  endfunction

  always begin : scan_driver
    @(negedge core_clk);
    scan_in = scan_random();
  end

  // Check the test pins at every edge of both clocks
  // scan_en is 0 in every run, and test_mode is 0 in every run but the test-mode run.
  always begin : test_pin_check
    @(posedge core_clk or posedge cfg_clk);
    if (started) begin
      assert (scan_en === 1'b0)
        else fail($sformatf("scan_en is %b, the bench runs with scan_en 0", scan_en), "test pins");
      assert (test_mode === 1'b0 || test_mode_run)
        else fail($sformatf("test_mode is %b in a functional run", test_mode), "test pins");
    end
  end

  // Check that test_mode changes only while both resets are asserted
  always begin : test_mode_change_check
    @(test_mode);
    if (started) begin
      assert (core_rst_n === 1'b0 && cfg_rst_n === 1'b0)
        else fail($sformatf("test_mode changed to %b with core_rst_n %b and cfg_rst_n %b", test_mode, core_rst_n,
                            cfg_rst_n), "test pins");
    end
  end

  // Case memory
  logic [15:0] case_words [0:MAX_SAMPLES*LINE_WORDS-1];
  string case_name;
  int case_count;
  int case_symbol [0:MAX_SAMPLES-1];
  int case_symbols;

  function automatic logic [15:0] word(int position, int index);
    return case_words[position * LINE_WORDS + index];
  endfunction

  // Source
  bit source_active;
  bit source_in_reset;
  int source_next;
  int source_stop;
  int source_percent;
  int sink_percent;
  int sink_mode;
  int sink_run_left;
  longint sink_stall_until;
  bit offer_held;
  int transfer_run;
  int longest_run;

  // Scoreboard
  int expected_queue [$];
  longint accept_cycle [0:MAX_SAMPLES-1];
  real accept_time [0:MAX_SAMPLES-1];
  int delivered_at_accept [0:MAX_SAMPLES-1];
  longint last_output_at_accept [0:MAX_SAMPLES-1];
  logic [1:0] candidates [0:BINS-1];
  int event_positions [$];
  int case_results;
  int case_delivered;
  longint last_output_cycle;
  real result_time [0:MAX_SAMPLES-1];
  logic [15:0] result_power [0:MAX_SAMPLES-1];
  logic [15:0] result_i [0:MAX_SAMPLES-1];
  logic [15:0] result_q [0:MAX_SAMPLES-1];
  longint symbol_start_cycle [0:63];
  longint symbol_end_cycle [0:63];
  bit trigger_seen;

  // Expected counters and flags since the last core reset
  longint expect_bins_in;
  longint expect_bins_out;
  longint expect_order_count;
  longint expect_range_count;
  longint expect_sat_count;
  bit expect_order_error;
  bit expect_range_error;
  bit expect_saturated;
  bit previous_valid;
  int previous_bin;

  // Core reset tracking
  bit core_in_reset;
  longint core_release_cycle;
  real core_release_time;
  real bins_in_times [longint];
  bit awaiting_ready;
  int release_to_ready;
  int dropped_total;
  bit hold_pending;
  logic [47:0] hold_data;
  int edges_since_release;

  // Port traces after a core reset, one entry of {in_ready, out_valid} per rising edge after the release
  logic [1:0] trace_now [1:TRACE_EDGES];
  logic [1:0] trace_functional [1:TRACE_EDGES];
  logic [1:0] trace_test [1:TRACE_EDGES];
  bit trace_armed;

  // Register shadows
  bit expect_enable;
  logic [1:0] expect_k_sel;

  // Register port state
  bit reg_lock;
  bit cfg_in_reset;
  int cfg_edges_since_release;
  real cfg_release_edge;
  bit first_access_window;
  int first_access_deadline;
  int first_ack_delay;
  bit access_write;
  longint ack_edge_cycle;
  bit previous_req;
  bit previous_ack;
  real ack_effect_time;
  real req_raise_time;
  bit background_reads;
  bit reset_phase_any;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_read;
  bit request_acked;

  // Event under test
  int event_kind;
  real event_start;
  real event_end;
  string event_label;

  // Load a case
  task automatic load_case(string name);
    string path;
    int symbol;
    if (expected_queue.size() != 0) begin
      fail($sformatf("case %s loaded with %0d results outstanding", name, expected_queue.size()));
      expected_queue.delete();
    end
    for (int index = 0; index < MAX_SAMPLES * LINE_WORDS; index++) begin
      case_words[index] = 16'h0000;
    end
    path = {"tests/cases/top/", name, ".hex"};
    $readmemh(path, case_words);
    case_count = 0;
    symbol = -1;
    while (case_count < MAX_SAMPLES && (word(case_count, 0) & FLAG_VALID) != 0) begin
      if ((word(case_count, 0) & FLAG_SYMBOL_START) != 0) begin
        symbol++;
      end
      case_symbol[case_count] = symbol;
      case_count++;
    end
    if (case_count == 0) begin
      $display("ERROR case file %s is missing or empty", path);
      errors++;
      finish_bench();
    end
    case_symbols = symbol + 1;
    case_name = name;
    for (int index = 0; index < BINS; index++) begin
      candidates[index] = 2'b11;
    end
    event_positions.delete();
    event_kind = EVENT_NONE;
    case_results = 0;
    case_delivered = 0;
    trigger_seen = 1'b0;
    source_next = 0;
    source_stop = case_count;
    for (int index = 0; index < 64; index++) begin
      symbol_start_cycle[index] = -1;
      symbol_end_cycle[index] = -1;
    end
    $display("mti_top_tb: case %s: %0d samples in %0d symbols", name, case_count, case_symbols);
  endtask

  // Append a case that continues the loaded one, while its results may still be outstanding
  task automatic append_case(string name);
    string path;
    int first;
    int symbol;
    first = case_count;
    for (int index = first * LINE_WORDS; index < MAX_SAMPLES * LINE_WORDS; index++) begin
      case_words[index] = 16'h0000;
    end
    path = {"tests/cases/top/", name, ".hex"};
    $readmemh(path, case_words, first * LINE_WORDS);
    symbol = case_symbols - 1;
    while (case_count < MAX_SAMPLES && (word(case_count, 0) & FLAG_VALID) != 0) begin
      if ((word(case_count, 0) & FLAG_SYMBOL_START) != 0) begin
        symbol++;
      end
      case_symbol[case_count] = symbol;
      case_count++;
    end
    if (case_count == first) begin
      $display("ERROR case file %s is missing or empty", path);
      errors++;
      finish_bench();
    end
    case_symbols = symbol + 1;
    source_stop = case_count;
    $display("mti_top_tb: case %s appended to %s: %0d samples from sample %0d", name, case_name, case_count - first,
             first);
    case_name = {case_name, "+", name};
  endtask

  // Check one result
  task automatic check_result(int position, logic [15:0] got_i, logic [15:0] got_q, logic [15:0] got_power);
    logic [15:0] flags;
    int bin_index;
    logic [47:0] got;
    logic [47:0] old_value;
    logic [47:0] new_value;
    logic [1:0] matching;
    flags = word(position, 0);
    bin_index = int'(word(position, 1));
    got = {got_i, got_q, got_power};
    old_value = {word(position, 4), word(position, 5), word(position, 6)};
    new_value = {word(position, 7), word(position, 8), word(position, 9)};
    result_i[position] = got_i;
    result_q[position] = got_q;
    result_power[position] = got_power;
    case_results++;
    results_total++;

    // Compare against both variants inside an event
    if ((flags & (FLAG_EVENT_SYMBOL | FLAG_AFTER_EVENT)) != 0) begin
      matching = {got == new_value, got == old_value};
      if (bin_index < BINS) begin
        if ((candidates[bin_index] & matching) == 2'b00) begin
          fail($sformatf("%s sample %0d bin %0d: got %h %h %h, expected %h %h %h (%s) or %h %h %h (%s), %s",
                         case_name, position, bin_index, got_i, got_q, got_power,
                         old_value[47:32], old_value[31:16], old_value[15:0], "old",
                         new_value[47:32], new_value[31:16], new_value[15:0], "new",
                         candidates[bin_index] == 2'b11 ? "no variant matches" : "against its earlier variant"),
               "results equal the model");
        end
        candidates[bin_index] &= matching;
      end
      if ((flags & FLAG_EVENT_SYMBOL) != 0) begin
        event_positions.push_back(position);
      end
      return;
    end

    // Compare bit-exactly
    if (got != old_value) begin
      fail($sformatf("%s sample %0d bin %0d: got %h %h %h, expected %h %h %h", case_name, position, bin_index,
                     got_i, got_q, got_power, old_value[47:32], old_value[31:16], old_value[15:0]),
           "results equal the model");
    end
    if ((flags & FLAG_WARM_UP) != 0 && got != 48'h0) begin
      fail($sformatf("%s sample %0d bin %0d: warm-up result is not zero", case_name, position, bin_index));
    end
    if ((flags & FLAG_FIRST_RESIDUAL) != 0 && got == 48'h0) begin
      fail($sformatf("%s sample %0d bin %0d: fourth sample gave no residual, warm-up too long", case_name,
                     position, bin_index));
    end
    if ((flags & FLAG_SAT_OLD) != 0) begin
      expect_sat_count++;
      expect_saturated = 1'b1;
    end
  endtask

  // Reset the core-side expectations
  task automatic core_reset_seen();
    dropped_total += expected_queue.size();
    if (expected_queue.size() != 0) begin
      $display("mti_top_tb: core reset drops %0d outstanding samples of %s", expected_queue.size(), case_name);
    end
    expected_queue.delete();
    source_active = 1'b0;
    expect_bins_in = 0;
    bins_in_times.delete();
    expect_bins_out = 0;
    expect_order_count = 0;
    expect_range_count = 0;
    expect_sat_count = 0;
    expect_order_error = 1'b0;
    expect_range_error = 1'b0;
    expect_saturated = 1'b0;
    previous_valid = 1'b0;
    hold_pending = 1'b0;
    transfer_run = 0;
  endtask

  // Account for one accepted sample
  task automatic accept_sample();
    int position;
    int bin_index;
    logic [15:0] flags;
    position = source_next;
    flags = word(position, 0);
    bin_index = int'(word(position, 1));
    accept_cycle[position] = core_cycle;
    accept_time[position] = $realtime + core_period / 2.0;
    delivered_at_accept[position] = case_delivered;
    last_output_at_accept[position] = last_output_cycle;
    expected_queue.push_back(position);
    source_next++;
    expect_bins_in++;
    bins_in_times[expect_bins_in] = $realtime;
    if (!(bin_index == 0 || (previous_valid && bin_index == previous_bin + 1))) begin
      expect_order_count++;
      expect_order_error = 1'b1;
    end
    if (bin_index >= BINS) begin
      expect_range_count++;
      expect_range_error = 1'b1;
    end
    previous_valid = 1'b1;
    previous_bin = bin_index;
    if ((flags & FLAG_TRIGGER) != 0) begin
      trigger_seen = 1'b1;
    end
    if ((flags & FLAG_SYMBOL_START) != 0 && case_symbol[position] < 64) begin
      symbol_start_cycle[case_symbol[position]] = core_cycle;
    end
  endtask

  // Core-side monitor, scoreboard, source and sink, at each falling edge for the rising edge that follows
  always begin : core_agent
    @(negedge core_clk);
    if (checks_armed) begin
      core_step();
    end
  end

  task automatic core_step();
    int position;

    // Check the reset gating
    if (!core_rst_n) begin
      if (in_ready) begin
        fail("in_ready is high while core_rst_n is asserted", "no handshake during reset");
      end
      if (out_valid) begin
        fail("out_valid is high while core_rst_n is asserted", "no handshake during reset");
      end
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_seen();
      end
      offer_held = 1'b0;
      in_valid = source_in_reset && source_active && source_next < source_stop;
      drive_sample();
      out_ready = (random_next() % 2) == 0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = core_cycle;
      awaiting_ready = 1'b1;
    end

    // Check the sweep before in_ready rises, counting rising edges from the release
    if (awaiting_ready && in_ready) begin
      awaiting_ready = 1'b0;
      release_to_ready = edges_since_release;
      if (release_to_ready < SWEEP_CYCLES) begin
        fail($sformatf("in_ready rose at edge %0d after the core reset was released, before the %0d-cycle sweep",
                       release_to_ready, SWEEP_CYCLES));
      end
    end

    // Check a result that was not taken
    if (hold_pending) begin
      if (!out_valid) begin
        fail("out_valid fell while out_ready was low");
      end else if ({out_i, out_q, out_power} != hold_data) begin
        fail($sformatf("result changed from %h to %h while out_ready was low", hold_data,
                       {out_i, out_q, out_power}));
      end
    end

    // Drive the sink and take a result
    if (core_cycle < sink_stall_until) begin
      out_ready = 1'b0;
    end else if (sink_mode == SINK_TOGGLE) begin
      out_ready = !out_ready;
    end else if (sink_mode == SINK_RUNS) begin
      if (sink_run_left == 0) begin
        out_ready = !out_ready;
        sink_run_left = random_range(1, 4);
      end
      sink_run_left--;
    end else begin
      out_ready = int'(random_next() % 100) < sink_percent;
    end
    hold_pending = out_valid && !out_ready;
    hold_data = {out_i, out_q, out_power};
    if (out_valid && expected_queue.size() == 0) begin
      fail($sformatf("out_valid is high with no accepted sample outstanding (%h %h %h)", out_i, out_q, out_power));
      hold_pending = 1'b0;
    end else if (out_valid && out_ready) begin
      last_progress_cycle = core_cycle;
      transfer_run++;
      if (transfer_run > longest_run) begin
        longest_run = transfer_run;
      end
      position = expected_queue.pop_front();
      result_time[position] = $realtime + core_period / 2.0;
      check_result(position, out_i, out_q, out_power);
      case_delivered++;
      expect_bins_out++;
      last_output_cycle = core_cycle;
      if (case_symbol[position] >= 0 && case_symbol[position] < 64) begin
        symbol_end_cycle[case_symbol[position]] = core_cycle;
      end
    end
    if (!(out_valid && out_ready)) begin
      transfer_run = 0;
    end

    // Drive the source and take a sample
    if (!offer_held) begin
      if (source_active && source_next < source_stop && int'(random_next() % 100) < source_percent) begin
        in_valid = 1'b1;
        drive_sample();
      end else begin
        in_valid = 1'b0;
        in_bin = 11'(random_next());
        in_i = 16'(random_next());
        in_q = 16'(random_next());
      end
    end
    offer_held = in_valid && !in_ready;
    if (in_valid && in_ready) begin
      last_progress_cycle = core_cycle;
      if (!(source_active && source_next < source_stop)) begin
        fail("a sample was accepted that the source did not offer");
      end else begin
        accept_sample();
      end
    end
  endtask

  // Count the rising core edges since the core reset was released
  always begin : core_edge_counter
    @(posedge core_clk);
    if (!core_rst_n) begin
      edges_since_release = 0;
    end else begin
      edges_since_release++;
    end
  end

  // Check that no core output follows an input within the cycle
  // Inputs change at the falling edge, so in_ready, out_valid and out_* must hold from before it to the rising edge.
  // A window in which core_rst_n is low at either end is skipped, since the reset gates in_ready and out_valid.
  always begin : output_hold_check
    logic [49:0] early;
    logic [49:0] late;
    bit reset_early;
    @(posedge core_clk);
    #(0.25 * core_period);
    early = {in_ready, out_valid, out_i, out_q, out_power};
    reset_early = core_rst_n;
    #(0.5 * core_period);
    late = {in_ready, out_valid, out_i, out_q, out_power};
    if (checks_armed && reset_early && core_rst_n && late !== early) begin
      fail($sformatf("in_ready, out_valid or out_* changed between rising edges, from %h to %h", early, late),
           "outputs change only at rising edges");
    end
  end

  // Record in_ready and out_valid after each rising edge that follows a core reset's release
  always begin : port_trace
    @(negedge core_clk);
    if (trace_armed && core_rst_n && edges_since_release >= 1 && edges_since_release <= TRACE_EDGES) begin
      trace_now[edges_since_release] = {in_ready, out_valid};
    end
  end

  task automatic drive_sample();
    if (source_next < case_count) begin
      in_bin = 11'(word(source_next, 1));
      in_i = word(source_next, 2);
      in_q = word(source_next, 3);
    end
  endtask

  // Count the rising cfg edges since the cfg reset was released
  always begin : cfg_edge_counter
    @(posedge cfg_clk);
    if (!cfg_rst_n) begin
      cfg_edges_since_release = 0;
    end else begin
      cfg_edges_since_release++;
      if (cfg_edges_since_release == 1) begin
        cfg_release_edge = last_cfg_edge;
      end
    end
  end

  // Register port monitor, at each falling cfg edge
  // A request raised before the second edge after a cfg reset's release may see reg_ack up to 3 cycles late,
  // because reg_ack is gated by the reset synchronizer. Every other request sees it exactly one cycle after reg_req.
  always begin : cfg_monitor
    bit late_ack_allowed;
    @(negedge cfg_clk);
    if (checks_armed) begin
      if (!cfg_rst_n) begin
        if (reg_ack) begin
          fail("reg_ack is high while cfg_rst_n is asserted", "no handshake during reset");
        end
        cfg_in_reset = 1'b1;
        first_access_window = 1'b0;
        first_ack_delay = -1;
      end else begin
        cfg_in_reset = 1'b0;

        // Note the kind of each new request and whether it is the first access after the release
        if (reg_req && !previous_req) begin
          access_write = reg_we;
          first_access_window = cfg_edges_since_release <= 1;
          first_access_deadline = cfg_edges_since_release + 3;
        end
        late_ack_allowed = !test_mode && first_access_window && reg_req && previous_req && !reg_ack &&
                           cfg_edges_since_release < first_access_deadline;
        if (reg_ack) begin
          if (first_access_window) begin
            first_ack_delay = cfg_edges_since_release - first_access_deadline + 3;
            $display("mti_top_tb: first access after the cfg reset acknowledged %0d cfg cycles after reg_req",
                     first_ack_delay);
          end
          first_access_window = 1'b0;
        end

        // Check that reg_ack follows reg_req, in test mode also for the first access after a cfg reset
        if (reg_ack != previous_req && !late_ack_allowed) begin
          if (first_access_window && !reg_ack && test_mode) begin
            fail("reg_ack did not rise in the cycle after the first request after a cfg reset in test mode",
                 "reg_ack one cycle after the first request in test mode");
          end else if (first_access_window && !reg_ack) begin
            fail("reg_ack did not rise within 3 cfg cycles of the first request after the cfg reset",
                 "reg_ack within 3 cycles of the first request after a cfg reset");
            first_access_window = 1'b0;
          end else begin
            fail($sformatf("reg_ack is %b but reg_req was %b in the cycle before", reg_ack, previous_req),
                 "reg_ack follows reg_req by one cycle");
          end
        end
      end

      // Check the read data outside reads
      if (!reg_ack && reg_rdata != 32'h0) begin
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata), "reg_rdata 0 outside reads");
      end
      if (reg_ack && access_write && reg_rdata != 32'h0) begin
        fail($sformatf("reg_rdata is %h while reg_ack is high for a write", reg_rdata), "reg_rdata 0 outside reads");
      end
      if (reg_ack && !previous_ack) begin
        last_progress_cycle = core_cycle;
        ack_effect_time = last_cfg_edge;
        ack_edge_cycle = cfg_cycle;
      end
      previous_ack = reg_ack;
      previous_req = reg_req;
    end
  end

  // Register access, served by one agent so that every caller stays small
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    while (reg_lock) begin
      @(negedge cfg_clk);
    end
    reg_lock = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = request_read;
    acked = request_acked;
    reg_lock = 1'b0;
  endtask

  always begin : register_agent
    int waited;
    wait (request_pending);
    request_acked = 1'b0;
    request_read = 32'h0;

    // Wait for an idle port
    @(negedge cfg_clk);
    while (reg_ack || !cfg_rst_n) begin
      @(negedge cfg_clk);
    end

    // Raise the request
    @(posedge cfg_clk);
    #(cfg_drive);
    reg_req = 1'b1;
    reg_we = request_write;
    reg_addr = request_address;
    reg_wdata = request_data;
    req_raise_time = $realtime;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        break;
      end
      if (reg_ack) begin
        request_read = reg_rdata;
        request_acked = 1'b1;
        break;
      end
      waited++;
      if (waited > 8) begin
        fail($sformatf("no acknowledge for %s of %h", request_write ? "a write" : "a read", request_address));
        break;
      end
    end

    // Drop the request
    @(posedge cfg_clk);
    #(cfg_drive);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'(random_next());
    reg_wdata = random_next();
    request_pending = 1'b0;
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked && cfg_rst_n) begin
      fail($sformatf("write of %h to %h was not acknowledged", data, address));
    end
    if (acked && address == ADDR_CTRL) begin
      expect_enable = data[0];
    end
    if (acked && address == ADDR_FORGET) begin
      expect_k_sel = data[1:0];
    end
  endtask

  // Write CTRL or FORGET and wait the 20 cfg cycles that the values may take to reach the core
  task automatic configure(logic [15:0] address, logic [31:0] data);
    reg_write(address, data);
    wait_cfg(21);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %h was not acknowledged", address));
    end
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    reads_total++;
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask),
           "register values");
    end
  endtask

  // Background register traffic
  task automatic background_reader();
    logic [31:0] data;
    bit acked;
    forever begin
      if (background_reads) begin
        reg_access(1'b0, ADDR_LANE_COUNT, 32'h0, data, acked);
        if (acked && data != 32'(LANES)) begin
          fail($sformatf("LANE_COUNT read %h during background traffic", data));
        end
      end else begin
        @(negedge cfg_clk);
      end
    end
  endtask

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Wait until the loaded case has some samples accepted
  task automatic wait_accepted_count(int count);
    while (source_next < count) begin
      @(negedge core_clk);
    end
  endtask

  // Run the loaded case until every sample before the source's stop is accepted
  task automatic wait_accepted();
    longint last_cycle;
    int last_count;
    last_cycle = core_cycle;
    last_count = source_next;
    while (source_next < source_stop) begin
      @(negedge core_clk);
      if (source_next != last_count) begin
        last_count = source_next;
        last_cycle = core_cycle;
      end else if (core_cycle - last_cycle > HANG_CYCLES) begin
        fail($sformatf("%s: no sample accepted for %0d cycles at sample %0d", case_name, HANG_CYCLES, source_next));
        finish_bench();
      end
    end
  endtask

  // Run the loaded case until every result has left
  task automatic wait_done();
    longint last_cycle;
    int last_count;
    wait_accepted();
    last_cycle = core_cycle;
    last_count = case_results;
    while (expected_queue.size() != 0) begin
      @(negedge core_clk);
      if (case_results != last_count) begin
        last_count = case_results;
        last_cycle = core_cycle;
      end else if (core_cycle - last_cycle > HANG_CYCLES) begin
        fail($sformatf("%s: no result for %0d cycles with %0d outstanding", case_name, HANG_CYCLES,
                       expected_queue.size()));
        finish_bench();
      end
    end
    @(negedge core_clk);
    if (event_kind != EVENT_NONE) begin
      check_event();
    end
    $display("mti_top_tb: case %s: %0d results checked", case_name, case_results);
  endtask

  task automatic start_case(string name, int source, int sink);
    load_case(name);
    source_percent = source;
    sink_percent = sink;
    source_active = 1'b1;
  endtask

  task automatic run_case(string name, int source, int sink);
    start_case(name, source, sink);
    wait_done();
  endtask

  // Judge an event: one variant per bin, switched in acceptance order, inside the allowed window
  // A clear stops the input, so it switches once in acceptance order. New configuration values are taken when a
  // lane accepts a bin, so they switch once in each lane's own order, and never for a bin that its lane accepted
  // before the write (at least the minimum lane latency before its result left).
  task automatic check_event();
    bit switched;
    bit lane_switched [LANES];
    int first_new;
    int old_count;
    int new_count;
    int position;
    int bin_index;
    int lane;
    logic [1:0] choice;
    switched = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      lane_switched[index] = 1'b0;
    end
    first_new = -1;
    old_count = 0;
    new_count = 0;
    foreach (event_positions[index]) begin
      position = event_positions[index];
      bin_index = int'(word(position, 1));
      lane = bin_index % LANES;
      choice = candidates[bin_index];
      if (choice == 2'b11) begin
        fail($sformatf("%s: bin %0d matches both variants, the case cannot tell them apart", case_name, bin_index));
      end else if (choice == 2'b01) begin
        old_count++;
        if (event_kind == EVENT_CLEAR && switched) begin
          fail($sformatf("%s: bin %0d (sample %0d, cycle %0d) used the old %s after an earlier bin used the new",
                         case_name, bin_index, position, accept_cycle[position], event_label),
               "one switch in acceptance order");
        end
        if (event_kind == EVENT_CONFIG && lane_switched[lane]) begin
          fail($sformatf("%s: bin %0d (sample %0d, cycle %0d) used the old %s after an earlier bin of lane %0d %s",
                         case_name, bin_index, position, accept_cycle[position], event_label, lane, "used the new"),
               "one switch in each lane's order");
        end
        if (accept_time[position] > event_end) begin
          fail($sformatf("%s: bin %0d accepted at %0.1f ns used the old %s after the window ended at %0.1f ns",
                         case_name, bin_index, accept_time[position], event_label, event_end), "event window");
        end
      end else if (choice == 2'b10) begin
        new_count++;
        lane_switched[lane] = 1'b1;
        if (!switched) begin
          switched = 1'b1;
          first_new = position;
        end
        if (event_kind == EVENT_CLEAR && accept_time[position] < event_start) begin
          fail($sformatf("%s: bin %0d accepted at %0.1f ns was processed after the clear written at %0.1f ns",
                         case_name, bin_index, accept_time[position], event_start), "event window");
        end
        if (event_kind == EVENT_CONFIG &&
            result_time[position] - real'(LANE_LATENCY_MIN) * core_period < event_start) begin
          fail($sformatf("%s: bin %0d with the new %s left at %0.1f ns, too soon after the change at %0.1f ns",
                         case_name, bin_index, event_label, result_time[position], event_start), "event window");
        end
      end
    end
    $display("mti_top_tb: case %s: %s took effect after %0d bins of the event symbol, %0d bins used the new",
             case_name, event_label, old_count, new_count);
    if (first_new >= 0) begin
      $display("mti_top_tb: case %s: the first bin with the new %s was accepted at the input %0.1f ns after the change",
               case_name, event_label, accept_time[first_new] - event_start);
    end else begin
      fail($sformatf("%s: no bin of the event symbol used the new %s", case_name, event_label), "event window");
    end

    // Check that the clear drained and swept before input resumed
    if (event_kind == EVENT_CLEAR && first_new >= 0) begin
      if (delivered_at_accept[first_new] != first_new) begin
        fail($sformatf("%s: input resumed after the clear with %0d results outstanding", case_name,
                       first_new - delivered_at_accept[first_new]));
      end
      if (accept_cycle[first_new] - last_output_at_accept[first_new] < SWEEP_CYCLES) begin
        fail($sformatf("%s: input resumed %0d cycles after the last result, before the %0d-cycle sweep", case_name,
                       accept_cycle[first_new] - last_output_at_accept[first_new], SWEEP_CYCLES));
      end
      $display("mti_top_tb: case %s: input resumed %0d cycles after the last result before the clear", case_name,
               accept_cycle[first_new] - last_output_at_accept[first_new]);
      expect_order_error = 1'b0;
      expect_range_error = 1'b0;
      expect_saturated = 1'b0;
    end
  endtask

  // Resets
  task automatic assert_resets(bit core, bit cfg);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      background_reads = 1'b0;
      cfg_reset_defaults();
    end

    // Check that the handshake outputs fall at once
    #(0.01);
    if (core && (in_ready || out_valid)) begin
      fail($sformatf("in_ready %b, out_valid %b just after core_rst_n was asserted", in_ready, out_valid),
           "no handshake during reset");
    end
    if (cfg && reg_ack) begin
      fail("reg_ack is high just after cfg_rst_n was asserted", "no handshake during reset");
    end
  endtask

  task automatic release_core_reset(int cycles, real phase);
    repeat (cycles) @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic release_cfg_reset(int cycles, real phase);
    repeat (cycles) @(posedge cfg_clk);
    #(phase);
    cfg_rst_n = 1'b1;
  endtask

  // Pick a reset phase after a rising edge, in the first half of the cycle unless any phase is allowed
  function automatic real core_phase();
    real phase;
    if (!reset_phase_any) begin
      return random_phase(core_period / 2.0, 0.05 * core_period, 0.05 * core_period);
    end
    phase = random_phase(core_period, 0.05 * core_period, 0.15 * core_period);
    return phase < 0.45 * core_period ? phase : phase + 0.1 * core_period;
  endfunction

  function automatic real cfg_phase();
    real phase;
    if (!reset_phase_any) begin
      return random_phase(cfg_period / 2.0, cfg_drive + 0.05 * cfg_period, 0.05 * cfg_period);
    end
    phase = random_phase(cfg_period, 0.2 * cfg_period, 0.15 * cfg_period);
    return phase < 0.45 * cfg_period ? phase : phase + 0.1 * cfg_period;
  endfunction

  task automatic cfg_reset_defaults();
    expect_enable = 1'b1;
    expect_k_sel = 2'd2;
  endtask

  // Core reset of a given length at a random phase
  task automatic core_reset(int cycles);
    real phase;
    phase = core_phase();
    @(posedge core_clk);
    #(phase);
    assert_resets(1'b1, 1'b0);
    release_core_reset(cycles, phase - 0.01);
  endtask

  // cfg reset of a given length at a random phase
  task automatic cfg_reset(int cycles);
    real phase;
    phase = cfg_phase();
    @(posedge cfg_clk);
    #(phase);
    assert_resets(1'b0, 1'b1);
    release_cfg_reset(cycles, phase - 0.01);
  endtask

  // Both resets asserted at one instant, each released after its own length
  task automatic both_resets(int core_cycles, int cfg_cycles);
    real phase;
    phase = core_phase();
    @(posedge core_clk);
    #(phase);
    assert_resets(1'b1, 1'b1);
    fork
      release_core_reset(core_cycles, phase - 0.01);
      release_cfg_reset(cfg_cycles, cfg_phase());
    join
  endtask

  // Read STATUS in the first cycle after a cfg reset: mirrored fields read 0 until MIRROR_VALID is set
  task automatic check_status_after_cfg_reset(string what, bit core_held, bit clear_running = 1'b0);
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] sticky;
    sticky = 32'h0;
    if (expect_order_error) sticky |= STATUS_ORDER_ERROR;
    if (expect_range_error) sticky |= STATUS_RANGE_ERROR;
    if (expect_saturated) sticky |= STATUS_SATURATED;
    reg_read(ADDR_STATUS, data);
    reads_total++;
    if (core_held && (data & STATUS_MIRROR_VALID) != 0) begin
      fail($sformatf("%s: STATUS reads %h with the core in reset since before the cfg reset, MIRROR_VALID should be 0",
                     what, data), "mirrors after a cfg reset");
    end
    if ((data & STATUS_MIRROR_VALID) == 0 && (data & STATUS_MIRRORED) != 0) begin
      fail($sformatf("%s: STATUS reads %h right after the cfg reset, mirrored fields should read 0", what, data),
           "mirrors after a cfg reset");
    end
    if ((data & STATUS_MIRROR_VALID) != 0 && (data & STATUS_MIRRORED) != sticky) begin
      fail($sformatf("%s: STATUS reads %h right after the cfg reset, mirrored fields should be %h", what, data,
                     sticky), "mirrors after a cfg reset");
    end
    if (((data & STATUS_CLEAR_BUSY) != 0) != clear_running) begin
      fail($sformatf("%s: STATUS reads %h right after the cfg reset, CLEAR_BUSY should be %b", what, data,
                     clear_running), "CLEAR_BUSY after a cfg reset");
    end
    $display("mti_top_tb: %s: STATUS right after the cfg reset reads %h", what, data);

    // Check that a counter reads 0 until the mirrors are valid
    reg_read(ADDR_BINS_IN, count);
    reg_read(ADDR_STATUS, data);
    reads_total += 2;
    if (count != 32'h0 && (data & STATUS_MIRROR_VALID) == 0) begin
      fail($sformatf("%s: BINS_IN read %0d before MIRROR_VALID was set", what, count), "mirrors after a cfg reset");
    end
  endtask

  // Poll STATUS until MIRROR_VALID is set, at most limit cfg cycles after the cfg reset's release, or after the
  // later release when both resets were asserted
  task automatic wait_mirror_valid(string what, int limit, bit both = 1'b0);
    logic [31:0] data;
    real since;
    real deadline;
    while (cfg_edges_since_release == 0) begin
      @(negedge cfg_clk);
    end
    since = cfg_release_edge;
    if (both && core_release_time > since) begin
      since = core_release_time;
    end

    // A read reflects the mirror at its acknowledge edge or the edge before
    deadline = since + real'(limit + 1) * cfg_period - 0.01;
    data = 32'h0;
    while ((data & STATUS_MIRROR_VALID) == 0) begin
      reg_read(ADDR_STATUS, data);
      reads_total++;
      if ((data & STATUS_MIRROR_VALID) == 0 && ack_effect_time >= deadline) begin
        fail($sformatf("%s: MIRROR_VALID still 0 %0.1f cfg cycles after the release, limit %0d", what,
                       (ack_effect_time - since) / cfg_period, limit), "MIRROR_VALID within its limit");
        return;
      end
    end
    $display("mti_top_tb: %s: MIRROR_VALID read 1 %0.1f cfg cycles after the release (limit %0d)", what,
             (ack_effect_time - since) / cfg_period, limit);
  endtask

  // Read a counter back to back while it changes, and check the refresh spacing of 6 to 10 cfg cycles
  // Two reads with no change in between that lie 10 or more cycles apart had a refresh between them, and that
  // refresh saw the same count, which is an error only if the count held for less than 20 core cycles.
  task automatic measure_refresh(string what, int reads);
    logic [31:0] values [$];
    longint edges [$];
    logic [31:0] data;
    int changes;
    int span;
    int checked_lower;
    int largest_gap;
    real held;
    checked_lower = 0;
    largest_gap = 0;
    for (int index = 0; index < reads; index++) begin
      reg_read(ADDR_BINS_IN, data);
      reads_total++;
      if (longint'(data) > expect_bins_in) begin
        fail($sformatf("%s: BINS_IN reads %0d with %0d samples accepted", what, data, expect_bins_in),
             "mirror refresh");
      end
      if (index > 0 && data < values[index - 1]) begin
        fail($sformatf("%s: BINS_IN went back from %0d to %0d", what, values[index - 1], data), "mirror refresh");
      end
      values.push_back(data);
      edges.push_back(ack_edge_cycle);
    end

    // Check every window of reads against the spacing bounds
    for (int first = 0; first < reads; first++) begin
      changes = 0;
      for (int last = first + 1; last < reads; last++) begin
        if (values[last] != values[last - 1]) begin
          changes++;
        end
        span = int'(edges[last] - edges[first]);
        if (changes >= 2) begin
          checked_lower++;
          if (changes > (span - 1) / 6 + 1) begin
            fail($sformatf("%s: %0d refreshes within %0d cfg cycles, the spacing is at least 6", what, changes,
                           span), "mirror refresh");
          end
        end
        if (changes == 0 && span >= 10 && bins_in_times.exists(values[first]) &&
            bins_in_times.exists(values[first] + 1)) begin
          held = (bins_in_times[values[first] + 1] - bins_in_times[values[first]]) / core_period;
          if (held < 20.0) begin
            fail($sformatf("%s: BINS_IN read %0d for %0d cfg cycles though it held for %0.0f core cycles",
                           what, values[first], span, held), "mirror refresh");
          end
        end
        if (changes == 0 && span > largest_gap) begin
          largest_gap = span;
        end
      end
    end
    changes = 0;
    for (int index = 1; index < reads; index++) begin
      if (values[index] != values[index - 1]) begin
        changes++;
      end
    end
    $display("mti_top_tb: %s: %0d reads of BINS_IN from %0d to %0d, %0d windows with two or more changes",
             what, reads, values[0], values[reads - 1], checked_lower);
    $display("mti_top_tb: %s: %0d changes in %0d cfg cycles, one refresh every %0.1f cfg cycles on average", what,
             changes, edges[reads - 1] - edges[0], real'(edges[reads - 1] - edges[0]) / real'(changes));
    $display("mti_top_tb: %s: longest span without a change %0d cfg cycles", what, largest_gap);
  endtask

  // Compare the counters and STATUS once the block is idle
  task automatic check_counters(string what);
    logic [31:0] status;
    wait_cfg(40);
    check_reg(ADDR_BINS_IN, 32'(expect_bins_in), 32'hFFFFFFFF, {what, ": BINS_IN"});
    check_reg(ADDR_BINS_OUT, 32'(expect_bins_out), 32'hFFFFFFFF, {what, ": BINS_OUT"});
    check_reg(ADDR_SAT_COUNT, 32'(expect_sat_count), 32'hFFFFFFFF, {what, ": SAT_COUNT"});
    check_reg(ADDR_RANGE_COUNT, 32'(expect_range_count), 32'hFFFFFFFF, {what, ": RANGE_COUNT"});
    check_reg(ADDR_ORDER_COUNT, 32'(expect_order_count), 32'hFFFFFFFF, {what, ": ORDER_COUNT"});
    status = STATUS_MIRROR_VALID;
    if (expect_order_error) status |= STATUS_ORDER_ERROR;
    if (expect_range_error) status |= STATUS_RANGE_ERROR;
    if (expect_saturated) status |= STATUS_SATURATED;
    check_reg(ADDR_STATUS, status, 32'hFFFFFFFF, {what, ": STATUS"});
    check_reg(ADDR_CTRL, {31'h0, expect_enable}, 32'hFFFFFFFF, {what, ": CTRL"});
    check_reg(ADDR_FORGET, {30'h0, expect_k_sel}, 32'hFFFFFFFF, {what, ": FORGET"});
    $display("mti_top_tb: %s: counters in %0d, out %0d, saturated %0d, range %0d, order %0d", what,
             expect_bins_in, expect_bins_out, expect_sat_count, expect_range_count, expect_order_count);
  endtask

  // Clear while idle, and read STATUS in the first cycle after the acknowledge
  // CLEAR_BUSY must stay 1 until the 256-cycle sweep can have ended, which is no earlier than 256 core cycles after
  // the write took effect
  task automatic clear_idle(string what);
    logic [31:0] data;
    longint start;
    real written;
    reg_write(ADDR_CTRL, {30'h0, 1'b1, expect_enable});
    start = cfg_cycle;
    written = ack_effect_time;
    reg_read(ADDR_STATUS, data);
    reads_total++;
    if ((data & STATUS_CLEAR_BUSY) == 0) begin
      fail($sformatf("%s: STATUS reads %h in the first cycle after the clear, CLEAR_BUSY should be 1", what, data),
           "CLEAR_BUSY during a clear");
    end
    while ((data & STATUS_CLEAR_BUSY) != 0) begin
      reg_read(ADDR_STATUS, data);
      reads_total++;
      if (cfg_cycle - start > 400) begin
        fail($sformatf("%s: CLEAR_BUSY still 1 after %0d cfg cycles", what, cfg_cycle - start));
        finish_bench();
      end
    end
    if (ack_effect_time < written + real'(SWEEP_CYCLES) * core_period) begin
      fail($sformatf("%s: CLEAR_BUSY read 0 %0.0f core cycles after the clear was written, before a %0d-cycle sweep",
                     what, (ack_effect_time - written) / core_period, SWEEP_CYCLES), "CLEAR_BUSY during a clear");
    end
    expect_order_error = 1'b0;
    expect_range_error = 1'b0;
    expect_saturated = 1'b0;
    $display("mti_top_tb: %s: CLEAR_BUSY read 0 %0.0f core cycles after the clear was written", what,
             (ack_effect_time - written) / core_period);
  endtask

  // Load the next case once the core reset has dropped the last one
  task automatic restart_in_reset(string name, int source, int sink);
    wait (core_in_reset);
    @(negedge core_clk);
    load_case(name);
    source_percent = source;
    sink_percent = sink;
    source_active = 1'b1;
  endtask

  // Power-up
  task automatic power_up(int core_cycles, int cfg_cycles);
    #(0.1);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_core(2);
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    checks_armed = 1'b1;
    cfg_reset_defaults();
    fork
      release_core_reset(core_cycles, core_phase());
      release_cfg_reset(cfg_cycles, cfg_phase());
    join
    wait_cfg(3);
  endtask

  // Check register defaults and LANE_COUNT
  task automatic check_lanes();
    logic [31:0] data;
    reg_read(ADDR_LANE_COUNT, data);
    reads_total++;
    if (data != 32'(LANES)) begin
      fail($sformatf("LANE_COUNT reads %0d; the cases are generated for %0d lanes", data, LANES));
      finish_bench();
    end
  endtask

  // Tests
  task automatic test_workload();
    int symbol_cycles;
    int drain_cycles;
    power_up(20, 5);
    check_lanes();
    start_case("workload", 100, 100);
    wait_done();

    // Measure the symbol start spacing and the drain time
    symbol_cycles = 0;
    drain_cycles = 0;
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      if (symbol + 1 < case_symbols) begin
        $display("mti_top_tb: symbol %0d started %0d cycles after symbol %0d", symbol + 1,
                 symbol_start_cycle[symbol + 1] - symbol_start_cycle[symbol], symbol);
        if (int'(symbol_start_cycle[symbol + 1] - symbol_start_cycle[symbol]) > symbol_cycles) begin
          symbol_cycles = int'(symbol_start_cycle[symbol + 1] - symbol_start_cycle[symbol]);
        end
      end
      $display("mti_top_tb: symbol %0d drained %0d cycles after its first sample", symbol,
               symbol_end_cycle[symbol] - symbol_start_cycle[symbol]);
      if (int'(symbol_end_cycle[symbol] - symbol_start_cycle[symbol]) > drain_cycles) begin
        drain_cycles = int'(symbol_end_cycle[symbol] - symbol_start_cycle[symbol]);
      end
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE symbol_drain_cycles %0d", drain_cycles);
    if (symbol_cycles > SYMBOL_LIMIT) begin
      fail($sformatf("workload: symbols started %0d cycles apart, limit %0d", symbol_cycles, SYMBOL_LIMIT),
           "throughput");
    end
    if (drain_cycles > DRAIN_LIMIT) begin
      fail($sformatf("workload: a symbol drained %0d cycles after its first sample, limit %0d", drain_cycles,
                     DRAIN_LIMIT), "throughput");
    end

    // Check the counters
    check_counters("workload");
  endtask

  task automatic test_basic();
    power_up(20, 5);
    check_lanes();

    // Check the register defaults
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "reset value of CTRL");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "reset value of FORGET");
    check_counters("after power-up");

    // Warm-up from the power-up state
    run_case("warmup", 100, 100);

    // Random streams under back-pressure
    configure(ADDR_FORGET, 32'h0);
    start_case("random", 70, 60);
    while (source_next < case_count) begin
      wait_core(random_range(200, 1500));
      sink_stall_until = core_cycle + random_range(50, 600);
      source_percent = random_range(30, 100);
      sink_percent = random_range(20, 100);
    end
    wait_done();

    // Short symbols against the interlock
    configure(ADDR_FORGET, 32'h1);
    run_case("interlock", 100, 100);
    check_counters("after the interlock case");

    // Zero vectors from a cleared state
    clear_idle("clear before the zero case");
    configure(ADDR_FORGET, 32'h2);
    run_case("zero", 100, 100);
    check_counters("after the zero case");

    // Samples in the left half-plane, continuing the same bins
    configure(ADDR_FORGET, 32'h1);
    run_case("half_plane", 100, 100);
    check_counters("after the half-plane case");
  endtask

  task automatic test_transient();
    power_up(20, 5);
    check_lanes();
    configure(ADDR_FORGET, 32'h3);

    // Transient in one bin at the full source rate
    run_case("transient", 100, 100);
    $display("mti_top_tb: transient: out_power at symbols 99, 104, 150, 200, 299: %h %h %h %h %h",
             result_power[99], result_power[104], result_power[150], result_power[200], result_power[299]);
    if (!(result_power[99] < result_power[104])) begin
      fail("transient: out_power did not rise with the transient");
    end
    if (!(result_power[299] < result_power[200] && result_power[200] < result_power[150])) begin
      fail("transient: out_power did not decay after the transient");
    end

    // One-bin symbols under sink stalls
    start_case("onebin", 100, 50);
    while (source_next < case_count) begin
      wait_core(random_range(100, 800));
      sink_stall_until = core_cycle + random_range(50, 400);
    end
    wait_done();
    check_counters("after the one-bin symbols");
  endtask

  task automatic test_small_signal();
    real energy;
    int count;
    power_up(20, 5);
    check_lanes();
    configure(ADDR_FORGET, 32'h3);
    run_case("small_signal", 100, 100);

    // Report the residual level of the last symbols
    energy = 0.0;
    count = 0;
    for (int position = case_count - 16 * 64; position < case_count; position++) begin
      energy += real'($signed(result_i[position])) * real'($signed(result_i[position]));
      energy += real'($signed(result_q[position])) * real'($signed(result_q[position]));
      count++;
    end
    $display("mti_top_tb: small_signal: residual rms over the last 16 symbols %0.1f LSB", $sqrt(energy / count));
    check_counters("after the small-signal case");
  endtask

  task automatic test_errors();
    longint range_before;
    longint order_before;
    power_up(20, 5);
    check_lanes();

    // Repeated, skipped and backward indices
    run_case("order", 100, 80);
    if (case_results != case_count) begin
      fail($sformatf("order: %0d results for %0d samples", case_results, case_count));
    end
    check_counters("after the order case");
    if (expect_order_count != 7 || expect_range_count != 1) begin
      fail($sformatf("order: the bench counted %0d order and %0d range errors, the case holds 7 and 1",
                     expect_order_count, expect_range_count));
    end

    // Clear the sticky errors but not the counters
    clear_idle("clear after the order case");
    check_counters("after clearing the order errors");

    // Saturation
    run_case("saturation", 100, 100);
    check_counters("after the saturation case");
    if (expect_sat_count == 0) begin
      fail("saturation: no saturated bin in the case");
    end
    clear_idle("clear after the saturation case");
    check_counters("after clearing the saturation flag");

    // Residual power at the top of its range in every lane
    configure(ADDR_FORGET, 32'h3);
    run_case("power_peak", 100, 100);
    check_counters("after the power peak case");
    clear_idle("clear after the power peak case");
    configure(ADDR_FORGET, 32'h2);

    // Out-of-range indices among in-range bins
    range_before = expect_range_count;
    order_before = expect_order_count;
    run_case("range", 100, 90);
    check_counters("after the range case");
    if (expect_range_count - range_before != 268 || expect_order_count - order_before != 5) begin
      fail($sformatf("range: the bench counted %0d range and %0d order errors, the case holds 268 and 5",
                     expect_range_count - range_before, expect_order_count - order_before));
    end
    clear_idle("clear after the range case");
    check_counters("after clearing the range error");

    // Bursts of out-of-range indices, with BINS_IN read back to back
    start_case("range_burst", 100, 100);
    wait_accepted_count(16);
    measure_refresh("range_burst", 100);
    wait_done();
    check_counters("after the range bursts");
  endtask

  task automatic test_config();
    power_up(20, 5);
    check_lanes();

    // Check the map
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "reset value of CTRL");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "reset value of FORGET");
    check_reg(16'h0024, 32'h0, 32'hFFFFFFFF, "address 0x0024 outside the map");
    check_reg(16'h0100, 32'h0, 32'hFFFFFFFF, "address 0x0100 outside the map");
    check_reg(16'h8000, 32'h0, 32'hFFFFFFFF, "address 0x8000 outside the map");
    check_reg(16'hFFFC, 32'h0, 32'hFFFFFFFF, "address 0xFFFC outside the map");
    reg_write(16'h0024, 32'hFFFFFFFF);
    reg_write(16'hFFFC, 32'hFFFFFFFF);
    check_reg(16'h0024, 32'h0, 32'hFFFFFFFF, "address 0x0024 after a write");
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after writes outside the map");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after writes outside the map");
    reg_write(ADDR_FORGET, 32'hFFFFFFFF);
    check_reg(ADDR_FORGET, 32'h3, 32'hFFFFFFFF, "FORGET after writing all ones");
    reg_write(ADDR_FORGET, 32'hFFFFFFFC);
    check_reg(ADDR_FORGET, 32'h0, 32'hFFFFFFFF, "FORGET after writing K_SEL 0");
    reg_write(ADDR_CTRL, 32'hFFFFFFFC);
    check_reg(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after clearing ENABLE");
    reg_write(ADDR_CTRL, 32'h1);
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after setting ENABLE");
    reg_write(ADDR_LANE_COUNT, 32'h5);
    reg_write(ADDR_BINS_IN, 32'h1234);
    reg_write(ADDR_ORDER_COUNT, 32'h77);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    check_reg(ADDR_LANE_COUNT, 32'(LANES), 32'hFFFFFFFF, "LANE_COUNT after a write");
    check_counters("after writes to read-only registers");

    // Check that unaligned addresses read 0 and ignore writes
    for (int offset = 1; offset < 4; offset++) begin
      check_reg(ADDR_CTRL + 16'(offset), 32'h0, 32'hFFFFFFFF, $sformatf("unaligned address %0h", offset));
      check_reg(ADDR_FORGET + 16'(offset), 32'h0, 32'hFFFFFFFF, $sformatf("unaligned address %0h", 4 + offset));
      check_reg(ADDR_BINS_IN + 16'(offset), 32'h0, 32'hFFFFFFFF, $sformatf("unaligned address %0h", 12 + offset));
      check_reg(ADDR_LANE_COUNT + 16'(offset), 32'h0, 32'hFFFFFFFF, $sformatf("unaligned address %0h", 32 + offset));
    end
    reg_write(ADDR_CTRL + 16'h1, 32'h0);
    reg_write(ADDR_CTRL + 16'h2, 32'h2);
    reg_write(ADDR_CTRL + 16'h3, 32'h3);
    reg_write(ADDR_FORGET + 16'h1, 32'h0);
    reg_write(ADDR_FORGET + 16'h2, 32'h1);
    check_reg(ADDR_STATUS, 32'h0, STATUS_CLEAR_BUSY, "STATUS after writes of CLEAR to unaligned addresses");
    check_counters("after writes to unaligned addresses");

    // FORGET written while bins are in flight
    configure(ADDR_FORGET, 32'h1);
    start_case("kswitch", 100, 100);
    wait (trigger_seen);
    event_kind = EVENT_CONFIG;
    event_label = "K_SEL";
    reg_write(ADDR_FORGET, 32'h3);
    event_start = ack_effect_time;
    event_end = event_start + 20.0 * cfg_period;
    wait_done();
    check_counters("after the FORGET change");

    // ENABLE cleared while bins are in flight
    clear_idle("clear before the enable cases");
    start_case("enable_off", 100, 100);
    wait (trigger_seen);
    event_kind = EVENT_CONFIG;
    event_label = "ENABLE";
    reg_write(ADDR_CTRL, 32'h0);
    event_start = ack_effect_time;
    event_end = event_start + 20.0 * cfg_period;
    wait_done();

    // ENABLE set while bins are in flight
    clear_idle("clear with ENABLE 0");
    start_case("enable_on", 100, 100);
    wait (trigger_seen);
    event_kind = EVENT_CONFIG;
    event_label = "ENABLE";
    reg_write(ADDR_CTRL, 32'h1);
    event_start = ack_effect_time;
    event_end = event_start + 20.0 * cfg_period;
    wait_done();
    check_counters("after the enable cases");
  endtask

  task automatic test_clear();
    logic [31:0] data;
    power_up(20, 5);
    check_lanes();

    // Clear while idle
    clear_idle("idle clear");
    check_counters("after an idle clear");

    // Clear in mid-traffic under sink stalls, then a second clear while busy
    start_case("clear_mid", 100, 60);
    wait (trigger_seen);
    event_kind = EVENT_CLEAR;
    event_label = "clear";
    sink_stall_until = core_cycle + 400;
    reg_write(ADDR_CTRL, 32'h3);
    event_start = ack_effect_time;
    event_end = event_start + 1.0e9;
    reg_read(ADDR_STATUS, data);
    reads_total++;
    if ((data & STATUS_CLEAR_BUSY) == 0) begin
      fail($sformatf("clear_mid: STATUS reads %h in the first cycle after the clear, CLEAR_BUSY should be 1", data));
    end
    reg_write(ADDR_CTRL, 32'h3);
    reg_read(ADDR_STATUS, data);
    reads_total++;
    if ((data & STATUS_CLEAR_BUSY) == 0) begin
      fail($sformatf("clear_mid: STATUS reads %h after the second clear, the first should still be busy", data));
    end
    $display("mti_top_tb: clear_mid: second clear written while busy, then STATUS reads %h", data);
    while (source_next < case_count) begin
      wait_core(random_range(200, 1200));
      sink_stall_until = core_cycle + random_range(20, 300);
    end
    wait_done();
    check_reg(ADDR_STATUS, 32'h0, STATUS_CLEAR_BUSY, "clear_mid: CLEAR_BUSY at the end");
    check_counters("after the clear in mid-traffic");

    // cfg reset while a clear runs: the clear runs to its end
    clear_idle("clear before the cfg reset case");
    start_case("clear_cfgreset", 100, 80);
    wait (trigger_seen);
    event_kind = EVENT_CLEAR;
    event_label = "clear";
    reg_write(ADDR_CTRL, 32'h3);
    event_start = ack_effect_time;
    event_end = event_start + 1.0e9;

    // Wait 10 cfg cycles so that the core has accepted the request, then reset the register side mid-drain
    wait_cfg(10);
    cfg_reset(6);
    check_status_after_cfg_reset("clear_cfgreset", 1'b0, 1'b1);
    wait_mirror_valid("clear_cfgreset", 20);
    wait_done();
    check_reg(ADDR_STATUS, 32'h0, STATUS_CLEAR_BUSY, "clear_cfgreset: CLEAR_BUSY at the end");
    check_counters("after the cfg reset during a clear");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    longint count_before;
    longint count_at_reset;
    power_up(20, 5);
    check_lanes();

    // Core reset alone in mid-traffic, with register traffic going on
    configure(ADDR_FORGET, 32'h1);
    start_case("core_mid", 100, 70);
    wait (trigger_seen);
    background_reads = 1'b1;
    wait_cfg(2);
    count_before = expect_bins_in;
    wait_cfg(40);
    count_at_reset = expect_bins_in;
    fork
      core_reset(80);
      begin
        wait_cfg(5);
        background_reads = 1'b0;
        check_reg(ADDR_STATUS, STATUS_CORE_RESET | STATUS_MIRROR_VALID | STATUS_ORDER_ERROR,
                  STATUS_CORE_RESET | STATUS_MIRROR_VALID | STATUS_ORDER_ERROR | STATUS_CLEAR_BUSY,
                  "STATUS during a core reset");
        reg_read(ADDR_BINS_IN, data);
        reads_total++;
        if (data < count_before || data > count_at_reset) begin
          fail($sformatf("BINS_IN reads %0d during the core reset, the last values were %0d to %0d", data,
                         count_before, count_at_reset));
        end
        restart_in_reset("after_core", 100, 100);
      end
    join
    wait_done();
    check_counters("after a core reset alone");

    // cfg reset alone in mid-traffic after one clear: no clear may start
    clear_idle("clear before the cfg reset");
    configure(ADDR_FORGET, 32'h2);
    start_case("cfg_mid", 100, 100);
    wait (trigger_seen);
    background_reads = 1'b1;
    wait_cfg(random_range(1, 6));
    cfg_reset(6);
    background_reads = 1'b0;
    check_status_after_cfg_reset("cfg reset alone", 1'b0);
    wait_mirror_valid("cfg reset alone", 20);
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after a cfg reset");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after a cfg reset");
    check_reg(ADDR_STATUS, 32'h0, STATUS_CLEAR_BUSY | STATUS_CORE_RESET, "STATUS after a cfg reset alone");
    wait_done();
    check_counters("after a cfg reset alone");

    // Both resets in mid-traffic
    start_case("both_mid", 100, 80);
    wait (trigger_seen);
    source_in_reset = 1'b1;
    fork
      both_resets(20, 5);
      restart_in_reset("after_both", 100, 100);
    join
    source_in_reset = 1'b0;
    check_status_after_cfg_reset("both resets", 1'b0);
    wait_mirror_valid("both resets", 100, 1'b1);
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after both resets");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after both resets");
    wait_done();
    check_counters("after both resets");

    // Core held in reset after the cfg reset ends
    fork
      begin
        @(posedge core_clk);
        #(core_phase());
        assert_resets(1'b1, 1'b1);
        release_cfg_reset(5, cfg_phase());
      end
    join
    check_status_after_cfg_reset("core held in reset", 1'b1);
    wait_cfg(4);
    check_reg(ADDR_STATUS, STATUS_CORE_RESET, 32'hFFFFFFFF, "STATUS with the core held in reset");
    check_reg(ADDR_BINS_IN, 32'h0, 32'hFFFFFFFF, "BINS_IN with the core held in reset");
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL with the core held in reset");
    wait_cfg(30);
    check_reg(ADDR_STATUS, STATUS_CORE_RESET, 32'hFFFFFFFF, "STATUS with the core held in reset, later");
    restart_in_reset("after_both", 100, 100);
    release_core_reset(1, core_phase());
    wait_mirror_valid("core released after the cfg reset", 100, 1'b1);
    wait_done();
    check_counters("after the core was held in reset");

    // cfg reset returns K_SEL to its default while bins are in flight
    clear_idle("clear before the K_SEL reset case");
    configure(ADDR_FORGET, 32'h0);
    start_case("cfg_k", 100, 100);
    wait (trigger_seen);
    event_kind = EVENT_CONFIG;
    event_label = "K_SEL from the cfg reset";
    fork
      begin
        real phase;
        phase = cfg_phase();
        @(posedge cfg_clk);
        #(phase);
        event_start = $realtime;
        assert_resets(1'b0, 1'b1);
        release_cfg_reset(5, phase - 0.01);
        event_end = $realtime + 20.0 * cfg_period;
      end
    join
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after the cfg reset");
    wait_done();
    check_counters("after the K_SEL reset case");
  endtask

  // Write a register and assert resets a swept number of core cycles after the write takes effect
  task automatic write_then_reset(logic [15:0] address, logic [31:0] data, int delay, bit core, bit cfg,
                                  int cfg_delay);
    real phase;
    fork
      reg_write(address, data);
      begin
        real raised;
        raised = req_raise_time;
        while (req_raise_time == raised) begin
          @(posedge cfg_clk);
        end
        if (core) begin
          @(posedge core_clk);
          repeat (delay) @(posedge core_clk);
          phase = core_phase();
          #(phase);
          assert_resets(1'b1, cfg);
          fork
            release_core_reset(16, phase - 0.01);
            if (cfg) release_cfg_reset(4, cfg_phase());
          join
        end else begin
          repeat (cfg_delay) @(posedge cfg_clk);
          phase = cfg_phase();
          #(phase);
          assert_resets(1'b0, 1'b1);
          release_cfg_reset(4, phase - 0.01);
        end
      end
    join
  endtask

  task automatic test_reset_sweep();
    string name;
    logic [1:0] k_sel;

    // Minimum-length resets together from a random start state
    power_up(16, 4);
    check_lanes();
    run_case("sweep_k2", 100, 100);
    check_counters("after minimum-length resets from a random state");

    // Core reset alone, swept across a configuration transfer
    for (int point = 0; point < sweep_core_points; point++) begin
      k_sel = (point % 2 == 0) ? 2'd3 : 2'd1;
      name = (k_sel == 2'd3) ? "sweep_k3" : "sweep_k1";
      source_in_reset = 1'b1;
      fork
        write_then_reset(ADDR_FORGET, {30'h0, k_sel}, point * sweep_core_step, 1'b1, 1'b0, 0);
        restart_in_reset(name, 100, 100);
      join
      source_in_reset = 1'b0;
      wait_accepted();
      if (point % 4 == 3 || point == sweep_core_points - 1) begin
        wait_done();
        check_counters($sformatf("core reset %0d core cycles after a FORGET write", point * sweep_core_step));
      end else begin
        wait_core(random_range(20, 200));
      end
    end
    wait_done();

    // cfg reset alone, swept across transfers while processing goes on
    configure(ADDR_FORGET, 32'h2);
    core_reset(16);
    start_case("sweep_cfg", 100, 100);
    while (source_next < 64) begin
      @(negedge core_clk);
    end
    for (int point = 0; point < sweep_cfg_points; point++) begin
      write_then_reset(ADDR_CTRL, 32'h1, 0, 1'b0, 1'b1, point);
      check_status_after_cfg_reset($sformatf("cfg reset %0d cfg cycles after a CTRL write", point), 1'b0);
      wait_mirror_valid($sformatf("cfg reset %0d cfg cycles after a CTRL write", point), 20);
      check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after a swept cfg reset");
      check_reg(ADDR_STATUS, STATUS_MIRROR_VALID, 32'hFFFFFFFF, "STATUS after a swept cfg reset");
    end
    wait_done();
    check_counters("after the cfg reset sweep");

    // Both resets, swept across a configuration transfer
    for (int point = 0; point < sweep_both_points; point++) begin
      source_in_reset = 1'b1;
      fork
        write_then_reset(ADDR_FORGET, 32'h3, point * 2 * sweep_core_step, 1'b1, 1'b1, 0);
        restart_in_reset("sweep_k2", 100, 100);
      join
      source_in_reset = 1'b0;
      check_status_after_cfg_reset($sformatf("both resets %0d core cycles after a write",
                                             point * 2 * sweep_core_step), 1'b0);
      wait_mirror_valid($sformatf("both resets %0d core cycles after a write", point * 2 * sweep_core_step), 100,
                        1'b1);
      wait_accepted();
      wait_core(random_range(20, 200));
    end
    wait_done();
    check_counters("after the sweep of both resets");
  endtask

  task automatic test_reset_random();
    int kind;
    int length;
    power_up(random_range(16, 40), random_range(4, 8));
    check_lanes();
    reset_phase_any = 1'b1;
    for (int iteration = 0; iteration < random_iterations; iteration++) begin
      if (iteration > 0) begin
        clear_idle($sformatf("clear before iteration %0d", iteration));
      end
      start_case("random_fresh", random_range(50, 100), random_range(40, 100));
      background_reads = 1'b1;
      wait_core(random_range(100, 1400));
      kind = random_range(0, 2);
      source_in_reset = random_range(0, 1) == 1;
      if (kind == 0) begin
        length = random_range(16, 48);
        $display("mti_top_tb: iteration %0d: core reset for %0d cycles", iteration, length);
        fork
          core_reset(length);
          restart_in_reset("random_fresh", random_range(50, 100), random_range(40, 100));
        join
      end else if (kind == 1) begin
        length = random_range(4, 10);
        $display("mti_top_tb: iteration %0d: cfg reset for %0d cfg cycles", iteration, length);
        cfg_reset(length);
      end else begin
        length = random_range(16, 48);
        $display("mti_top_tb: iteration %0d: both resets, core for %0d cycles", iteration, length);
        fork
          both_resets(length, random_range(4, 10));
          restart_in_reset("random_fresh", random_range(50, 100), random_range(40, 100));
        join
      end
      source_in_reset = 1'b0;
      background_reads = 1'b0;
      if (kind != 0) begin
        wait_mirror_valid($sformatf("iteration %0d", iteration), kind == 1 ? 20 : 100, kind == 2);
      end
      wait_done();
      check_counters($sformatf("iteration %0d", iteration));
    end
  endtask

  // Wait until in_ready rises after the last core reset and return the cycles from its release
  task automatic wait_ready_after_reset(string what, output int cycles);
    longint start;
    start = core_cycle;
    while (core_in_reset || awaiting_ready) begin
      @(negedge core_clk);
      if (core_cycle - start > HANG_CYCLES) begin
        fail($sformatf("%s: in_ready did not rise within %0d cycles of the core reset", what, HANG_CYCLES));
        finish_bench();
      end
    end
    cycles = release_to_ready;
    $display("mti_top_tb: %s: in_ready rose %0d core cycles after core_rst_n was released", what, cycles);
  endtask

  // Set test_mode while both resets are asserted, then release them
  task automatic change_test_mode(bit value);
    real phase;
    phase = core_phase();
    @(posedge core_clk);
    #(phase);
    assert_resets(1'b1, 1'b1);
    wait_core(4);
    test_mode = value;
    $display("mti_top_tb: test_mode set to %b with both resets asserted", value);
    fork
      release_core_reset(12, phase - 0.01);
      release_cfg_reset(4, cfg_phase());
    join
  endtask

  // Check the cycles from the release of core_rst_n to in_ready against the count for the mode
  task automatic check_ready_after_reset(string what, int cycles);
    int expected;
    expected = test_mode ? RELEASE_TO_READY_TEST : RELEASE_TO_READY;
    if (cycles != expected) begin
      fail($sformatf("%s: in_ready rose %0d cycles after the release of core_rst_n, expected %0d with test_mode %b",
                     what, cycles, expected, test_mode), "in_ready after a core reset in each mode");
    end
  endtask

  // Read STATUS first after a cfg reset and return the cycles from reg_req to reg_ack
  task automatic first_access_after_cfg_reset(string what, output int cycles);
    check_status_after_cfg_reset(what, 1'b0);
    cycles = first_ack_delay;
    if (cycles < 0) begin
      fail($sformatf("%s: the first access did not start in the first cycle after the cfg reset", what));
    end
  endtask

  // Release phases of the trace runs, as fractions of the core period after a rising edge
  function automatic real release_phase(int index);
    case (index)
      0: return 0.01;
      1: return 0.04;
      2: return 0.25;
      3: return 0.50;
      4: return 0.75;
      5: return 0.96;
      default: return 0.99;
    endcase
  endfunction

  // Core reset alone of at least the given length, released at a phase after a rising edge, with a fresh case offered
  // through the reset, then trace the ports for TRACE_EDGES rising edges from the release
  task automatic trace_core_release(string what, real phase, output int ready_edge);
    real assert_phase;
    int results;
    string result_edges;
    assert_phase = 0.3 * core_period;
    for (int edge_index = 1; edge_index <= TRACE_EDGES; edge_index++) begin
      trace_now[edge_index] = 2'b00;
    end
    trace_armed = 1'b1;
    source_in_reset = 1'b1;
    fork
      begin
        @(posedge core_clk);
        #(assert_phase);
        assert_resets(1'b1, 1'b0);
        release_core_reset(phase < assert_phase ? 17 : 16, phase);
      end
      restart_in_reset("sweep_k2", 100, 100);
    join
    while (core_in_reset || edges_since_release <= TRACE_EDGES) begin
      @(negedge core_clk);
    end
    trace_armed = 1'b0;
    source_in_reset = 1'b0;

    // Find in_ready's rise and the first results
    ready_edge = -1;
    results = 0;
    result_edges = "";
    for (int edge_index = 1; edge_index <= TRACE_EDGES; edge_index++) begin
      if (ready_edge < 0 && trace_now[edge_index][1]) begin
        ready_edge = edge_index;
      end
      if (trace_now[edge_index][0] && results < LANES) begin
        result_edges = {result_edges, $sformatf(" %0d", edge_index)};
        results++;
      end
    end
    $display("mti_top_tb: %s, release %0.0f ps after a rising edge: in_ready at edge %0d, first %0d results at edges%s",
             what, 1000.0 * phase, ready_edge, results, result_edges);
    if (results < LANES) begin
      fail($sformatf("%s: only %0d results within %0d edges of the release", what, results, TRACE_EDGES),
           "ports after a core reset at any release phase");
    end
  endtask

  // Compare the last trace with a stored one, which leads it by the given number of edges
  task automatic compare_trace(string what, bit functional, int lead);
    int mismatches;
    int first;
    logic [1:0] expected;
    mismatches = 0;
    first = 0;
    for (int edge_index = 1; edge_index + lead <= TRACE_EDGES; edge_index++) begin
      expected = functional ? trace_functional[edge_index + lead] : trace_test[edge_index];
      if (trace_now[edge_index] !== expected) begin
        mismatches++;
        if (first == 0) begin
          first = edge_index;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: {in_ready, out_valid} differs from the %s in %0d edges, first at edge %0d (%b, expected %b)",
                     what, functional ? "functional trace two edges later" : "first test-mode trace", mismatches,
                     first, trace_now[first], functional ? trace_functional[first + lead] : trace_test[first]),
           "ports after a core reset at any release phase");
    end
  endtask

  task automatic test_test_mode();
    int functional_ready;
    int functional_ack;
    int test_ready;
    int test_ack;
    power_up(20, 5);
    check_lanes();

    // Measure both releases in functional mode
    run_case("sweep_k2", 100, 100);
    check_counters("functional mode before test mode");
    core_reset(16);
    wait_ready_after_reset("core reset in functional mode", functional_ready);
    check_ready_after_reset("core reset in functional mode", functional_ready);

    // Trace the ports after a minimum-length core reset released in mid-cycle
    trace_core_release("functional mode", 0.5 * core_period, functional_ready);
    check_ready_after_reset("traced core reset in functional mode", functional_ready);
    for (int edge_index = 1; edge_index <= TRACE_EDGES; edge_index++) begin
      trace_functional[edge_index] = trace_now[edge_index];
    end
    wait_done();
    cfg_reset(4);
    first_access_after_cfg_reset("cfg reset in functional mode", functional_ack);
    wait_mirror_valid("cfg reset in functional mode", 20);

    // Enter test mode, with both resets released at once
    change_test_mode(1'b1);
    wait_ready_after_reset("both resets in test mode", test_ready);
    if (test_ready != functional_ready - 2) begin
      fail($sformatf("test mode: in_ready rose %0d cycles after the release, %0d in functional mode; expected %0d",
                     test_ready, functional_ready, functional_ready - 2), "reset bypass in test mode");
    end
    check_ready_after_reset("both resets in test mode", test_ready);
    wait_mirror_valid("both resets in test mode", 100, 1'b1);
    check_reg(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after both resets in test mode");
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after both resets in test mode");

    // Run traffic under back-pressure in test mode
    start_case("after_both", 80, 60);
    while (source_next < case_count) begin
      wait_core(random_range(100, 600));
      sink_stall_until = core_cycle + random_range(20, 200);
    end
    wait_done();
    check_counters("traffic in test mode");

    // Core reset alone in mid-traffic in test mode, from a cleared state
    clear_idle("clear in test mode");
    check_counters("after a clear in test mode");
    start_case("random_fresh", 100, 70);
    wait_accepted_count(200);
    fork
      core_reset(16);
      restart_in_reset("sweep_k2", 100, 100);
    join
    wait_ready_after_reset("core reset alone in test mode", test_ready);
    if (test_ready != functional_ready - 2) begin
      fail($sformatf("test mode: in_ready rose %0d cycles after a core reset, %0d in functional mode; expected %0d",
                     test_ready, functional_ready, functional_ready - 2), "reset bypass in test mode");
    end
    check_ready_after_reset("core reset alone in test mode", test_ready);

    // cfg reset alone while the core runs in test mode
    wait_accepted_count(64);
    cfg_reset(4);
    first_access_after_cfg_reset("cfg reset in test mode", test_ack);
    $display("mti_top_tb: first access after a cfg reset acknowledged after %0d cfg cycles in functional mode, %0d %s",
             functional_ack, test_ack, "in test mode");
    if (test_ack != 1) begin
      fail($sformatf("test mode: the first access after a cfg reset was acknowledged after %0d cfg cycles, not 1",
                     test_ack), "reset bypass in test mode");
    end
    wait_mirror_valid("cfg reset in test mode", 20);
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after a cfg reset in test mode");
    wait_done();
    check_counters("after the resets in test mode");

    // Both resets at their minimum lengths in mid-traffic in test mode, with a sample offered through the core reset
    // and a register access in the first cycle after the cfg reset
    clear_idle("clear before both resets in test mode");
    start_case("random_fresh", 100, 70);
    wait_accepted_count(200);
    source_in_reset = 1'b1;
    fork
      both_resets(16, 4);
      restart_in_reset("after_both", 100, 100);
    join
    source_in_reset = 1'b0;
    check_status_after_cfg_reset("both resets in mid-traffic in test mode", 1'b0);
    wait_ready_after_reset("both resets in mid-traffic in test mode", test_ready);
    check_ready_after_reset("both resets in mid-traffic in test mode", test_ready);
    wait_mirror_valid("both resets in mid-traffic in test mode", 100, 1'b1);
    check_reg(ADDR_FORGET, 32'h2, 32'hFFFFFFFF, "FORGET after both resets in test mode");
    wait_done();
    check_counters("after both resets in mid-traffic in test mode");

    // Release a minimum-length core reset at seven phases, four of them within 50 ps of a rising edge
    // Every synchronizer is bypassed, the tiles' too, so the whole core leaves reset at the first rising edge after
    // the release. The ports must then show the same cycles at every phase, and those of functional mode two edges
    // sooner.
    for (int index = 0; index < PHASES; index++) begin
      trace_core_release("test mode", release_phase(index) * core_period, test_ready);
      check_ready_after_reset($sformatf("traced core reset %0d in test mode", index), test_ready);
      if (index == 0) begin
        for (int edge_index = 1; edge_index <= TRACE_EDGES; edge_index++) begin
          trace_test[edge_index] = trace_now[edge_index];
        end
      end else begin
        compare_trace($sformatf("test mode, release %0.0f ps after the edge", 1000.0 * release_phase(index)), 1'b0,
                      0);
      end
      compare_trace($sformatf("test mode, release %0.0f ps after the edge", 1000.0 * release_phase(index)), 1'b1,
                    BYPASS_LEAD);
    end
    wait_done();
    check_counters("after the traced core resets in test mode");

    // Return to functional mode
    change_test_mode(1'b0);
    wait_ready_after_reset("both resets back in functional mode", test_ready);
    if (test_ready != functional_ready) begin
      fail($sformatf("functional mode: in_ready rose %0d cycles after the release, %0d before test mode",
                     test_ready, functional_ready), "reset bypass in test mode");
    end
    check_ready_after_reset("both resets back in functional mode", test_ready);
    wait_mirror_valid("both resets back in functional mode", 100, 1'b1);
    run_case("after_both", 100, 100);
    check_counters("functional mode after test mode");
  endtask

  // Hold the pass-through cadence at lane 0 to the lane's 64 cycles, once the input queue has filled
  task automatic check_cadence(string what);
    int gap;
    int largest;
    int smallest;
    largest = 0;
    smallest = HANG_CYCLES;
    for (int position = CADENCE_SETTLE; position < case_count; position++) begin
      gap = int'(accept_cycle[position] - accept_cycle[position - 1]);
      if (gap > largest) begin
        largest = gap;
      end
      if (gap < smallest) begin
        smallest = gap;
      end
    end
    $display("mti_top_tb: %s: samples 1 to %0d accepted %0d to %0d cycles after the first, then one every %0d to %0d",
             what, CADENCE_SETTLE - 1, accept_cycle[1] - accept_cycle[0],
             accept_cycle[CADENCE_SETTLE - 1] - accept_cycle[0], smallest, largest);
    $display("FIGURE passthrough_cycles %0d", largest);
    if (largest != LANE_CADENCE || smallest != LANE_CADENCE) begin
      fail($sformatf("%s: pass-through bins of lane 0 accepted every %0d to %0d cycles, expected every %0d", what,
                     smallest, largest, LANE_CADENCE), "pass-through cadence");
    end
  endtask

  // Drive out_ready in turn with stalls, toggling, random runs and random cycles while the case streams
  // Each pattern follows a stall, so that results queue up behind the output and out_valid stays high through it.
  // After a stall the output queue is full, so with out_ready high its 4 words leave in consecutive cycles.
  task automatic sink_patterns(string what);
    int pattern;
    int toggled;
    int drained;
    int drain_cycles;
    int phase_cycles;
    longint phase_start;
    int longest;
    pattern = 0;
    toggled = 0;
    drained = 0;
    drain_cycles = 0;
    longest = HANG_CYCLES;
    while (source_next < case_count) begin
      sink_mode = SINK_PERCENT;
      sink_stall_until = core_cycle + random_range(150, 400);
      while (core_cycle < sink_stall_until) begin
        @(negedge core_clk);
      end
      case (pattern % 4)
        0: begin
          phase_start = case_results;
          sink_mode = SINK_TOGGLE;
          wait_core(random_range(200, 400));
          toggled += int'(case_results - phase_start);
        end
        1: begin
          sink_mode = SINK_RUNS;
          sink_run_left = 0;
          wait_core(random_range(200, 400));
        end
        2: begin
          sink_percent = 50;
          wait_core(random_range(200, 400));
        end
        default: begin
          phase_start = case_results;
          phase_cycles = random_range(200, 400);
          sink_percent = 100;
          longest_run = 0;
          wait_core(phase_cycles);
          drained += int'(case_results - phase_start);
          drain_cycles += phase_cycles;
          if (longest_run < longest) begin
            longest = longest_run;
          end
          if (longest_run < OUTPUT_QUEUE_DEPTH) begin
            fail($sformatf("%s: after a stall with out_ready high, at most %0d results left in consecutive cycles, %s",
                           what, longest_run, "fewer than the output queue holds"),
                 "the output queue's words leave in consecutive cycles");
          end
        end
      endcase
      sink_mode = SINK_PERCENT;
      sink_percent = 100;
      pattern++;
    end
    $display("mti_top_tb: %s: %0d sink patterns, %0d results under out_ready toggling, %0d in %0d cycles %s", what,
             pattern, toggled, drained, drain_cycles, "with out_ready high after a stall");
    $display("mti_top_tb: %s: after each stall at least %0d results left in consecutive cycles", what, longest);
    if (pattern < 4) begin
      fail($sformatf("%s: the case ended after %0d sink patterns, before each of the 4 had run", what, pattern));
    end
  endtask

  // Check that the pass-through bin reached its lane while the enabled bin of its word held the word
  task automatic check_behind(int enabled_position, int pass_position);
    real lead;
    lead = (result_time[enabled_position] - accept_time[pass_position]) / core_period;
    $display("mti_top_tb: pass-through bin accepted %0.0f cycles before the enabled bin's result left", lead);
    if (lead < real'(BEHIND_MARGIN)) begin
      fail($sformatf("the pass-through bin was accepted %0.0f cycles before the enabled bin's result, %s %0d", lead,
                     "not inside the interlock window by", BEHIND_MARGIN), "pass-through behind an enabled bin");
    end
  endtask

  task automatic test_flow_control();
    int enabled_position;
    int pass_position;
    power_up(20, 5);
    check_lanes();

    // Offer one-bin symbols of bin 0 with ENABLE low in every cycle that in_ready allows
    configure(ADDR_CTRL, 32'h0);
    run_case("flow_cadence", 100, 100);
    check_cadence("flow_cadence");
    check_counters("after the pass-through cadence");

    // Learn bin 0, then send its last enabled bin alone, so that it reaches the lane with ENABLE high
    configure(ADDR_CTRL, 32'h1);
    start_case("flow_learn", 100, 100);
    source_stop = case_count - 1;
    wait_done();
    source_stop = case_count;
    wait_accepted();
    enabled_position = case_count - 1;

    // Send a pass-through bin of the same word while the enabled bin holds it
    // The lane takes ENABLE with each bin, so every change waits until the last bin has reached the lane. The next
    // enabled bin then reads the history that the pass-through bin wrote, with the exponents that it read.
    wait_core(DISPATCH_SETTLE);
    configure(ADDR_CTRL, 32'h0);
    append_case("flow_pass");
    wait_accepted();
    pass_position = case_count - 1;
    wait_core(DISPATCH_SETTLE);
    configure(ADDR_CTRL, 32'h1);
    append_case("flow_resume");
    wait_done();
    check_behind(enabled_position, pass_position);
    check_counters("after the pass-through bin behind an enabled bin");

    // Stream results from a cleared state under out_ready patterns
    clear_idle("clear before the out_ready patterns");
    start_case("random_fresh", 100, 100);
    sink_patterns("random_fresh");
    wait_done();
    check_counters("after random_fresh under out_ready patterns");

    // Stream pass-through results that all differ, so that a lost or repeated transfer shows
    configure(ADDR_CTRL, 32'h0);
    start_case("flow_stream", 100, 100);
    sink_patterns("flow_stream");
    wait_done();
    check_counters("after flow_stream under out_ready patterns");
  endtask

  // Watchdog on progress: some transfer on either port every HANG_CYCLES core cycles
  task automatic watchdog();
    forever begin
      #(1000.0 * core_period);
      if (checks_armed && core_cycle - last_progress_cycle > HANG_CYCLES) begin
        fail($sformatf("watchdog: no transfer on any port for %0d core cycles", core_cycle - last_progress_cycle),
             "watchdog");
        finish_bench();
      end
    end
  endtask

  // Main sequence
  initial begin : main
    // Read the options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    cfg_period = 5.0 * core_period;
    if (!$value$plusargs("sweep_core_points=%d", sweep_core_points)) begin
      sweep_core_points = 25;
    end
    if (!$value$plusargs("sweep_core_step=%d", sweep_core_step)) begin
      sweep_core_step = 2;
    end
    if (!$value$plusargs("sweep_cfg_points=%d", sweep_cfg_points)) begin
      sweep_cfg_points = 24;
    end
    if (!$value$plusargs("sweep_both_points=%d", sweep_both_points)) begin
      sweep_both_points = 13;
    end
    if (!$value$plusargs("iterations=%d", random_iterations)) begin
      random_iterations = 6;
    end

    // Initialise every variable, since gate-level runs start from random values
    random_state = 32'h9E3779B9 ^ seed;
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state * 33 + int'(test_name[index]);
    end
    if (random_state == 0) random_state = 1;
    cfg_drive = 0.1 * cfg_period;
    cfg_offset = 0.05 + random_phase(cfg_period, 0.0, 0.1);
    errors = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    last_cfg_edge = 0.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (scan_state == 0) scan_state = 1;
    test_mode_run = test_name == "test_mode";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = scan_random();
    in_valid = 1'b0;
    in_bin = 11'h0;
    in_i = 16'h0;
    in_q = 16'h0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    results_total = 0;
    reads_total = 0;
    last_progress_cycle = 0;
    source_active = 1'b0;
    source_in_reset = 1'b0;
    source_next = 0;
    source_stop = 0;
    source_percent = 100;
    sink_percent = 100;
    sink_mode = SINK_PERCENT;
    sink_run_left = 0;
    sink_stall_until = 0;
    offer_held = 1'b0;
    transfer_run = 0;
    longest_run = 0;
    expected_queue.delete();
    event_positions.delete();
    case_count = 0;
    case_symbols = 0;
    case_results = 0;
    case_delivered = 0;
    last_output_cycle = 0;
    trigger_seen = 1'b0;
    checks_armed = 1'b0;
    core_in_reset = 1'b0;
    core_release_cycle = 0;
    core_release_time = 0.0;
    bins_in_times.delete();
    awaiting_ready = 1'b0;
    release_to_ready = 0;
    dropped_total = 0;
    hold_pending = 1'b0;
    hold_data = 48'h0;
    edges_since_release = 0;
    trace_armed = 1'b0;
    reg_lock = 1'b0;
    cfg_in_reset = 1'b0;
    cfg_edges_since_release = 0;
    cfg_release_edge = 0.0;
    first_access_window = 1'b0;
    first_access_deadline = 0;
    first_ack_delay = -1;
    access_write = 1'b0;
    ack_edge_cycle = 0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
    ack_effect_time = 0.0;
    req_raise_time = 0.0;
    background_reads = 1'b0;
    reset_phase_any = 1'b0;
    request_write = 1'b0;
    request_address = 16'h0;
    request_data = 32'h0;
    request_read = 32'h0;
    request_acked = 1'b0;
    event_kind = EVENT_NONE;
    event_start = 0.0;
    event_end = 0.0;
    event_label = "";
    expect_bins_in = 0;
    expect_bins_out = 0;
    expect_order_count = 0;
    expect_range_count = 0;
    expect_sat_count = 0;
    expect_order_error = 1'b0;
    expect_range_error = 1'b0;
    expect_saturated = 1'b0;
    previous_valid = 1'b0;
    previous_bin = 0;
    expect_enable = 1'b1;
    expect_k_sel = 2'd2;
    case_name = "";

    $display("mti_top_tb: test=%s seed=%0d core period %0.3f ns, cfg period %0.3f ns", test_name, seed,
             core_period, cfg_period);
    fork
      run_core_clock();
      run_cfg_clock();
      watchdog();
      background_reader();
    join_none

    // Name the review findings that each run covers
    case (test_name)
      "workload": $display("COVERS R1");
      "basic": $display("COVERS O1 L1 L2 R1 R3");
      "transient": $display("COVERS O2 R3");
      "small_signal": $display("COVERS O3");
      "errors": $display("COVERS L1 L3");
      "config": $display("COVERS L1");
      "clear": $display("COVERS L1 R4");
      "resets": $display("COVERS L1 L4 R4 R5");
      "reset_sweep": $display("COVERS O1 L1 L4");
      "reset_random": $display("COVERS L1 L4");
      "flow_control": $display("COVERS X4 X6");
      default: ;
    endcase

    case (test_name)
      "workload", "basic", "transient", "small_signal", "errors", "config", "clear", "resets", "reset_sweep",
      "reset_random", "test_mode", "flow_control": started = 1'b1;
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
        finish_bench();
      end
    endcase
  end

  // One process per test keeps each one's code apart
  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : run_basic
    wait (started);
    if (test_name == "basic") begin
      test_basic();
      finish_bench();
    end
  end

  initial begin : run_transient
    wait (started);
    if (test_name == "transient") begin
      test_transient();
      finish_bench();
    end
  end

  initial begin : run_small_signal
    wait (started);
    if (test_name == "small_signal") begin
      test_small_signal();
      finish_bench();
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_bench();
    end
  end

  initial begin : run_config
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin : run_clear
    wait (started);
    if (test_name == "clear") begin
      test_clear();
      finish_bench();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin : run_reset_sweep
    wait (started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_bench();
    end
  end

  initial begin : run_reset_random
    wait (started);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_bench();
    end
  end

  initial begin : run_test_mode
    wait (started);
    if (test_name == "test_mode") begin
      test_test_mode();
      finish_bench();
    end
  end

  initial begin : run_flow_control
    wait (started);
    if (test_name == "flow_control") begin
      test_flow_control();
      finish_bench();
    end
  end

endmodule
