// Lane tile testbench

`timescale 1ns/1ps

module mti_lane_tb;

  localparam int RECORDS = 1024;
  localparam int WORDS = 128;
  localparam int ERROR_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int FRAME_CYCLES = 64;
  localparam int WRITE_BACK_CYCLES = 242;

  // Run settings
  string test_name;
  string case_path;
  real   period_ns;
  int    seed;
  bit    sustained;
  bit    slow_sink;
  bit    reset_run;
  bit    interlock_run;
  int    send_phase;

  // Pins
  logic         core_clk;
  logic         core_rst_n;
  logic         bin_valid;
  logic         bin_ready;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;
  logic [6:0]   bin_addr;
  logic         res_valid;
  logic         res_ready;
  logic [15:0]  res_i;
  logic [15:0]  res_q;
  logic [15:0]  res_power;
  logic         fac_req;
  logic         fac_gnt;
  logic         fac_we;
  logic [6:0]   fac_addr;
  logic [255:0] fac_wdata;
  logic [255:0] fac_rdata;
  logic         his_req;
  logic         his_gnt;
  logic         his_we;
  logic [6:0]   his_addr;
  logic [112:0] his_wdata;
  logic [112:0] his_rdata;
  logic [1:0]   ctl_k;
  logic         ctl_enable;
  logic         sts_sat;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  mti_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_addr   (bin_addr),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_power  (res_power),
    .fac_req    (fac_req),
    .fac_gnt    (fac_gnt),
    .fac_we     (fac_we),
    .fac_addr   (fac_addr),
    .fac_wdata  (fac_wdata),
    .fac_rdata  (fac_rdata),
    .his_req    (his_req),
    .his_gnt    (his_gnt),
    .his_we     (his_we),
    .his_addr   (his_addr),
    .his_wdata  (his_wdata),
    .his_rdata  (his_rdata),
    .ctl_k      (ctl_k),
    .ctl_enable (ctl_enable),
    .sts_sat    (sts_sat),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Cases and the bins in send order
  logic [511:0] cases [0:RECORDS-1];
  int           bin_order [0:RECORDS-1];
  int           bin_count;
  int           first_fresh;

  function automatic logic [511:0] bin_record(input int position);
    return cases[bin_order[position]];
  endfunction

  // Memory model
  logic [255:0] factor_mem [0:WORDS-1];
  logic [112:0] history_mem [0:WORDS-1];

  // Pseudo-random numbers (xorshift32), the same in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = next_random();
    end
    return word;
  endfunction

  // Cycle count, advanced on each rising edge
  int cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Errors end the run after a few reports
  int errors;

  task automatic finish_fail(input string reason);
    $display("FAIL: %s", reason);
    $display("BENCH FAIL");
    $fatal(1, "%s", reason);
  endtask

  task automatic report_error(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors >= ERROR_LIMIT) begin
      finish_fail("too many errors");
    end
  endtask

  // Bench state
  bit in_reset;
  bit traffic_on;
  bit rebase_pending;
  bit reset_done;
  int send_position;
  int last_send;
  int result_position;
  int last_pop;
  int next_pop;
  int fac_read_position;
  int fac_write_position;
  int his_read_position;
  int his_write_count;
  int his_late_position;
  int his_early_bin;
  int sent_in_segment;
  int last_progress;
  int first_start;
  int last_start;
  int start_count;
  int second_start;
  int send_cycle [0:RECORDS-1];
  int saturations;
  int pending_writes [0:WORDS-1];
  int pending_history [0:WORDS-1];
  int word_start [0:WORDS-1];
  int enabled_in_flight;
  int ready_rise_cycle;
  int release_cycle;
  int frame_origin;
  int expected_start [0:RECORDS-1];
  int start_cycle [0:RECORDS-1];
  int exact_starts;
  int timed_writes;

  // Pair-access model state, one set per SRAM
  bit           fac_busy;
  int           fac_grant_cycle;
  logic         fac_op_we;
  logic [6:0]   fac_op_addr;
  logic [255:0] fac_op_wdata;
  bit           fac_data_due;
  logic [255:0] fac_data;
  bit           his_busy;
  int           his_grant_cycle;
  logic         his_op_we;
  logic [6:0]   his_op_addr;
  logic [112:0] his_op_wdata;
  bit           his_data_due;
  logic [112:0] his_data;

  // Find the next enabled bin from a position
  function automatic int next_enabled(input int position);
    int           p;
    logic [511:0] candidate;
    p = position;
    while (p < bin_count) begin
      candidate = bin_record(p);
      if (candidate[9]) begin
        break;
      end
      p = p + 1;
    end
    return p;
  endfunction

  // Find the first frame cycle 0 at or after a cycle
  // The lane's frame counter leaves reset with the synchronizer, two edges
  // after core_rst_n rises, so frame cycle 0 falls on release_cycle + 2 + 64 n.
  function automatic int frame_boundary(input int from);
    int offset;
    offset = from - frame_origin;
    if (offset <= 0) begin
      return frame_origin;
    end
    return frame_origin + FRAME_CYCLES * ((offset + FRAME_CYCLES - 1) / FRAME_CYCLES);
  endfunction

  // Forget the bins in flight after a reset and restart from a given bin
  task automatic rebase(input int start);
    send_position      = start;
    result_position    = start;
    fac_read_position  = start;
    fac_write_position = next_enabled(start);
    his_read_position  = start;
    his_write_count    = start;
    his_late_position  = next_enabled(start);
    his_early_bin      = -1;
    enabled_in_flight  = 0;
    fac_busy           = 1'b0;
    his_busy           = 1'b0;
    fac_data_due       = 1'b0;
    his_data_due       = 1'b0;
    last_send          = -1000;
    last_pop           = -1000;
    for (int w = 0; w < WORDS; w++) begin
      pending_writes[w]  = 0;
      pending_history[w] = 0;
      word_start[w]      = -1000;
    end
  endtask

  // Zero both arrays as the clear sweep does, then apply the run's preloads
  task automatic sweep_memory();
    for (int w = 0; w < WORDS; w++) begin
      factor_mem[w]  = '0;
      history_mem[w] = '0;
    end
    for (int r = 0; r < RECORDS; r++) begin
      if (cases[r][10] && cases[r][13]) begin
        factor_mem[cases[r][6:0]]  = cases[r][511:256];
        history_mem[cases[r][6:0]] = cases[r][240:128];
      end
    end
  endtask

  // Drive idle values on the lane's inputs
  task automatic drive_idle();
    bin_valid  = 1'b0;
    res_ready  = 1'b0;
    fac_gnt    = 1'b0;
    his_gnt    = 1'b0;
    bin_i      = 16'(next_random());
    bin_q      = 16'(next_random());
    bin_addr   = 7'(next_random());
    ctl_k      = 2'(next_random());
    ctl_enable = next_random() > 32'h4000_0000;
    fac_rdata  = random_word();
    his_rdata  = 113'(random_word());
  endtask

  // Serve the factor SRAM port
  task automatic serve_factor();
    logic [511:0] expected;

    // Grant a request and make the access
    if (fac_busy && cycle == fac_grant_cycle) begin
      if (fac_we !== fac_op_we || fac_addr !== fac_op_addr || (fac_op_we && fac_wdata !== fac_op_wdata)) begin
        report_error("factor request pins changed before the grant");
      end
      fac_gnt  = 1'b1;
      fac_busy = 1'b0;
      if (fac_op_we) begin
        factor_mem[fac_op_addr] = fac_op_wdata;
        pending_writes[fac_op_addr] = pending_writes[fac_op_addr] - 1;
        enabled_in_flight = enabled_in_flight - 1;
      end else begin
        fac_data_due = 1'b1;
        fac_data     = factor_mem[fac_op_addr];
      end
    end else if (fac_busy) begin
      if (fac_we !== fac_op_we || fac_addr !== fac_op_addr || (fac_op_we && fac_wdata !== fac_op_wdata)) begin
        report_error("factor request pins changed before the grant");
      end
    end

    // Take a new request
    if (fac_req === 1'b1) begin
      if (fac_busy) begin
        report_error("factor request while one is outstanding");
      end
      fac_busy        = 1'b1;
      fac_grant_cycle = cycle + random_range(1, 4);
      fac_op_we       = fac_we;
      fac_op_addr     = fac_addr;
      fac_op_wdata    = fac_wdata;
      if (!fac_we) begin
        if (fac_read_position >= send_position) begin
          report_error("factor read with no bin sent");
        end else begin
          expected = bin_record(fac_read_position);
          if (fac_addr !== expected[6:0]) begin
            report_error($sformatf("factor read of word %0d, expected %0d", fac_addr, expected[6:0]));
          end
          if (pending_writes[fac_addr] != 0) begin
            report_error($sformatf("factor read of word %0d before its previous write", fac_addr));
          end

          // Check that the bin starts in frame cycle 0, at the first boundary that it can make
          if ((cycle - frame_origin) % FRAME_CYCLES != 0) begin
            report_error($sformatf("factor read of bin %0d in frame cycle %0d, expected 0", fac_read_position,
                                   (cycle - frame_origin) % FRAME_CYCLES));
          end else if (expected_start[fac_read_position] >= 0) begin
            if (cycle != expected_start[fac_read_position]) begin
              report_error($sformatf("bin %0d sent in cycle %0d started in cycle %0d, expected %0d",
                                     fac_read_position, send_cycle[fac_read_position], cycle,
                                     expected_start[fac_read_position]));
            end
            exact_starts = exact_starts + 1;
          end
          start_cycle[fac_read_position] = cycle;
          if (expected[9]) begin
            pending_writes[fac_addr] = pending_writes[fac_addr] + 1;
            enabled_in_flight = enabled_in_flight + 1;
            if (enabled_in_flight > 4) begin
              report_error("more than four bins between factor read and factor write");
            end
          end

          // Check that bins sent 64 cycles apart start 64 cycles apart
          if (sustained && start_count > 0 && fac_read_position > 0
              && send_cycle[fac_read_position] - send_cycle[fac_read_position - 1] == 64
              && cycle - last_start != 64) begin
            report_error($sformatf("bin %0d sent 64 cycles after the previous one started %0d cycles after it",
                                   fac_read_position, cycle - last_start));
          end
          // Check that a waiting repeat of a word starts four frames after the word's previous start
          if (interlock_run && word_start[fac_addr] >= 0 && cycle - word_start[fac_addr] <= 512
              && send_cycle[fac_read_position] <= word_start[fac_addr] + 252
              && cycle - word_start[fac_addr] != 256) begin
            report_error($sformatf("word %0d started again %0d cycles after its previous start", fac_addr,
                                   cycle - word_start[fac_addr]));
          end
          word_start[fac_addr] = cycle;
          if (start_count == 0) begin
            first_start = cycle;
          end
          if (start_count == 1) begin
            second_start = cycle;
          end
          last_start        = cycle;
          start_count       = start_count + 1;
          fac_read_position = fac_read_position + 1;
        end
      end else begin
        if (fac_write_position >= fac_read_position) begin
          report_error("factor write with no bin read");
        end else begin
          expected = bin_record(fac_write_position);
          if (fac_addr !== expected[6:0]) begin
            report_error($sformatf("factor write to word %0d, expected %0d", fac_addr, expected[6:0]));
          end
          if (fac_wdata !== expected[511:256]) begin
            report_error($sformatf("factor word of bin %0d: %h, expected %h", fac_write_position, fac_wdata,
                                   expected[511:256]));
          end
          if (sts_sat !== expected[12]) begin
            report_error($sformatf("sts_sat %b with the write of bin %0d, expected %b", sts_sat,
                                   fac_write_position, expected[12]));
          end
          if (cycle - start_cycle[fac_write_position] != WRITE_BACK_CYCLES) begin
            report_error($sformatf("factor write of bin %0d %0d cycles after its start, expected %0d",
                                   fac_write_position, cycle - start_cycle[fac_write_position],
                                   WRITE_BACK_CYCLES));
          end
          timed_writes = timed_writes + 1;
          fac_write_position = next_enabled(fac_write_position + 1);
        end
      end
    end else if (sts_sat === 1'b1) begin
      report_error("sts_sat without a factor write");
    end
  endtask

  // Serve the history SRAM port
  task automatic serve_history();
    logic [511:0] expected;

    // Grant a request and make the access
    if (his_busy && cycle == his_grant_cycle) begin
      if (his_we !== his_op_we || his_addr !== his_op_addr || (his_op_we && his_wdata !== his_op_wdata)) begin
        report_error("history request pins changed before the grant");
      end
      his_gnt  = 1'b1;
      his_busy = 1'b0;
      if (his_op_we) begin
        history_mem[his_op_addr] = his_op_wdata;
      end else begin
        his_data_due = 1'b1;
        his_data     = history_mem[his_op_addr];
      end
    end else if (his_busy) begin
      if (his_we !== his_op_we || his_addr !== his_op_addr || (his_op_we && his_wdata !== his_op_wdata)) begin
        report_error("history request pins changed before the grant");
      end
    end

    // Take a new request
    if (his_req === 1'b1) begin
      if (his_busy) begin
        report_error("history request while one is outstanding");
      end
      his_busy        = 1'b1;
      his_grant_cycle = cycle + random_range(1, 4);
      his_op_we       = his_we;
      his_op_addr     = his_addr;
      his_op_wdata    = his_wdata;
      if (!his_we) begin
        if (his_read_position >= send_position || his_early_bin >= 0) begin
          report_error("history read out of turn");
        end else begin
          expected = bin_record(his_read_position);
          if (his_addr !== expected[6:0]) begin
            report_error($sformatf("history read of word %0d, expected %0d", his_addr, expected[6:0]));
          end
          if (pending_history[his_addr] != 0) begin
            report_error($sformatf("history read of word %0d before its previous write", his_addr));
          end
          if ((cycle - frame_origin) % FRAME_CYCLES != 0) begin
            report_error($sformatf("history read of bin %0d in frame cycle %0d, expected 0", his_read_position,
                                   (cycle - frame_origin) % FRAME_CYCLES));
          end

          // Expect a pass-through bin's write before the next read, an enabled bin's with its factor write
          if (expected[9]) begin
            pending_history[his_addr] = pending_history[his_addr] + 1;
          end else begin
            his_early_bin = his_read_position;
          end
          his_read_position = his_read_position + 1;
        end
      end else begin
        if (his_early_bin >= 0) begin
          expected = bin_record(his_early_bin);
          if (his_addr !== expected[6:0]) begin
            report_error($sformatf("history write to word %0d, expected %0d", his_addr, expected[6:0]));
          end
          if (his_wdata !== expected[240:128]) begin
            report_error($sformatf("history word of bin %0d: %h, expected %h", his_early_bin, his_wdata,
                                   expected[240:128]));
          end
          his_early_bin = -1;
          his_write_count = his_write_count + 1;
        end else if (his_late_position >= his_read_position) begin
          report_error("history write with no history read");
        end else begin
          expected = bin_record(his_late_position);
          if (his_addr !== expected[6:0]) begin
            report_error($sformatf("history write to word %0d, expected %0d", his_addr, expected[6:0]));
          end
          if (his_wdata !== expected[240:128]) begin
            report_error($sformatf("history word of bin %0d: %h, expected %h", his_late_position, his_wdata,
                                   expected[240:128]));
          end
          if (fac_req !== 1'b1 || fac_we !== 1'b1 || fac_addr !== his_addr) begin
            report_error($sformatf("history write of bin %0d without its factor write", his_late_position));
          end
          pending_history[his_addr] = pending_history[his_addr] - 1;
          his_late_position = next_enabled(his_late_position + 1);
          his_write_count = his_write_count + 1;
        end
      end
    end
  endtask

  // Send samples under the hold-off rules
  task automatic send_sample();
    logic [511:0] next;
    int           wait_cycles;

    if (send_position >= bin_count) begin
      return;
    end
    if (reset_run && !reset_done && send_position >= first_fresh) begin
      return;
    end
    next = bin_record(send_position);
    wait_cycles = (next[31:16] < 8) ? 8 : int'(next[31:16]);
    if (cycle - last_send < wait_cycles || cycle - last_send < 2) begin
      return;
    end

    // Place every later sample at one phase of the lane's frame, measured from the first start
    if (sustained && send_position > 0) begin
      if (start_count == 0 || cycle < first_start + send_phase + 64 * (send_position - 1)) begin
        return;
      end
    end
    if (bin_ready !== 1'b1) begin
      if (sustained && start_count > 0) begin
        report_error("bin_ready low at the full rate");
      end
      return;
    end

    // Note the start of a bin that nothing holds
    // Nothing holds a bin when every earlier bin has started, its word has no
    // write outstanding and at most four results are untaken. The sample
    // reaches the controller two edges after the pin and its launch decision
    // one edge later, so it starts at the first frame boundary 4 cycles on.
    expected_start[send_position] = -1;
    if (fac_read_position == send_position && send_position - result_position <= 4
        && pending_writes[next[6:0]] == 0) begin
      expected_start[send_position] = frame_boundary(cycle + 4);
    end
    bin_valid       = 1'b1;
    bin_i           = next[47:32];
    bin_q           = next[63:48];
    bin_addr        = next[6:0];
    ctl_k           = next[8:7];
    ctl_enable      = next[9];
    last_send       = cycle;
    last_progress   = cycle;
    send_cycle[send_position] = cycle;
    send_position   = send_position + 1;
    sent_in_segment = sent_in_segment + 1;
  endtask

  // Take results under the hold-off rules and check them
  task automatic take_result();
    logic [511:0] expected;

    if (res_valid !== 1'b1) begin
      return;
    end
    if (cycle - last_pop < 8 || cycle < next_pop) begin
      return;
    end
    if (result_position >= send_position) begin
      report_error("result with no bin sent");
      return;
    end
    expected = bin_record(result_position);
    if (res_i !== expected[79:64] || res_q !== expected[95:80] || res_power !== expected[111:96]) begin
      report_error($sformatf("result %0d (word %0d): (%0d, %0d, %h), expected (%0d, %0d, %h)", result_position,
                             expected[6:0], $signed(res_i), $signed(res_q), res_power, $signed(expected[79:64]),
                             $signed(expected[95:80]), expected[111:96]));
    end
    if (expected[12]) begin
      saturations = saturations + 1;
    end
    res_ready       = 1'b1;
    last_pop        = cycle;
    last_progress   = cycle;
    result_position = result_position + 1;
    if (slow_sink) begin
      next_pop = cycle + random_range(60, 240);
    end else begin
      next_pop = cycle + random_range(8, 11);
    end
    if (result_position % 64 == 0) begin
      $display("  cycle %0d: %0d results checked", cycle, result_position);
    end
  endtask

  // Run every bench action at the falling edge, between the lane's edges
  always @(negedge core_clk) begin
    if (traffic_on || in_reset) begin
      drive_idle();

      // Hold every handshake and request low during reset
      if (in_reset) begin
        if (bin_ready !== 1'b0 || res_valid !== 1'b0 || fac_req !== 1'b0 || his_req !== 1'b0 || sts_sat !== 1'b0) begin
          report_error("handshake, request or strobe high during reset");
        end
        fac_busy     = 1'b0;
        his_busy     = 1'b0;
        fac_data_due = 1'b0;
        his_data_due = 1'b0;
      end else begin

        // Restart after a reset mid-traffic
        if (rebase_pending) begin
          sweep_memory();
          rebase(first_fresh);
          reset_done     = 1'b1;
          rebase_pending = 1'b0;
          $display("  cycle %0d: memory swept, restarting from bin %0d", cycle, first_fresh);
        end
        if (ready_rise_cycle < 0 && bin_ready === 1'b1) begin
          ready_rise_cycle = cycle;
        end

        // Return read data in the cycle after the grant
        if (fac_data_due) begin
          fac_rdata    = fac_data;
          fac_data_due = 1'b0;
        end
        if (his_data_due) begin
          his_rdata    = his_data;
          his_data_due = 1'b0;
        end
        serve_factor();
        serve_history();
        send_sample();
        take_result();
        if (cycle - last_progress > WATCHDOG_CYCLES) begin
          finish_fail("watchdog: no progress");
        end
      end
    end
  end

  // Load the run's cases
  task automatic load_cases();
    for (int r = 0; r < RECORDS; r++) begin
      cases[r]          = '0;
      bin_order[r]      = 0;
      expected_start[r] = -1;
      start_cycle[r]    = 0;
    end
    $readmemh(case_path, cases);
    bin_count   = 0;
    first_fresh = 0;
    for (int r = 0; r < RECORDS; r++) begin
      if (cases[r][10] && !cases[r][13]) begin
        if (cases[r][11]) begin
          first_fresh = bin_count;
        end
        bin_order[bin_count] = r;
        bin_count = bin_count + 1;
      end
    end
    if (bin_count == 0) begin
      finish_fail($sformatf("no cases in %s", case_path));
    end
    $display("  %0d bins from %s", bin_count, case_path);
  endtask

  // Reset the lane
  task automatic apply_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // Assert the reset early in a cycle in mid-traffic and check the handshakes and strobes at once
  // The cycle is one in which bin_ready, res_valid and a strobe are high at
  // the pins, preferably sts_sat, so that each must fall with the reset.
  task automatic reset_mid_traffic();
    real  phase;
    logic ready_before;
    logic valid_before;
    logic strobe_before;
    bit   found;
    int   skip;

    wait (sent_in_segment >= 20);
    found = 1'b0;
    skip  = random_range(0, 2);
    for (int tries = 0; tries < 8000 && !found; tries++) begin
      @(posedge core_clk);
      #(period_ns * 0.01);
      found = bin_ready === 1'b1 && res_valid === 1'b1 && sts_sat === 1'b1;
      if (found && skip > 0) begin
        found = 1'b0;
        skip  = skip - 1;
      end
    end
    for (int tries = 0; tries < 8000 && !found; tries++) begin
      @(posedge core_clk);
      #(period_ns * 0.01);
      found = bin_ready === 1'b1 && res_valid === 1'b1 && fac_req === 1'b1;
    end
    phase = 0.01 + 0.35 * real'(random_range(0, 1000)) / 1000.0;
    #(period_ns * (phase - 0.01));
    ready_before  = bin_ready;
    valid_before  = res_valid;
    strobe_before = sts_sat | fac_req | his_req;
    core_rst_n    = 1'b0;
    in_reset      = 1'b1;
    #0.001;
    $display("  cycle %0d: core_rst_n asserted at %0.2f of the cycle, bin_ready %b -> %b, res_valid %b -> %b, strobes %b -> %b",
             cycle, phase, ready_before, bin_ready, valid_before, res_valid, strobe_before,
             sts_sat | fac_req | his_req);
    if (bin_ready !== 1'b0 || res_valid !== 1'b0 || sts_sat !== 1'b0 || fac_req !== 1'b0 || his_req !== 1'b0) begin
      report_error("handshake or strobe still high after reset was asserted");
    end
    repeat (16) @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
    core_rst_n       = 1'b1;
    release_cycle    = cycle;
    frame_origin     = release_cycle + 2;
    ready_rise_cycle = -1;
    @(negedge core_clk);
    in_reset       = 1'b0;
    rebase_pending = 1'b1;
    $display("  cycle %0d: core_rst_n released after %0d results", cycle, result_position);
  endtask

  // Check that bin_ready rises two cycles after the synchronizer releases, itself two edges after core_rst_n
  task automatic check_ready_rise();
    wait (ready_rise_cycle >= 0);
    $display("  bin_ready rose %0d cycles after the release", ready_rise_cycle - release_cycle);
    if (ready_rise_cycle - release_cycle != 4) begin
      report_error($sformatf("bin_ready rose %0d cycles after the release, expected 4", ready_rise_cycle - release_cycle));
    end
  endtask

  // Check the handshakes, requests and strobes at the pins in each cycle from the release until bin_ready rises
  // The tile's synchronizer releases at the second edge after core_rst_n rises and opens the gates on these pins,
  // bin_ready follows two edges later, and nothing else can rise before a sample is taken.
  task automatic check_release_pins();
    int offset;
    while (cycle - release_cycle <= 4) begin
      offset = cycle - release_cycle;
      if (bin_ready !== (offset == 4) || res_valid !== 1'b0 || fac_req !== 1'b0 || his_req !== 1'b0
          || sts_sat !== 1'b0) begin
        report_error($sformatf("%0d cycles after the release: bin_ready, res_valid, fac_req, his_req, sts_sat %b",
                               offset, {bin_ready, res_valid, fac_req, his_req, sts_sat}));
      end
      @(negedge core_clk);
    end
    $display("  cycle %0d: pins low for 3 cycles after the release, bin_ready high in the 4th", cycle);
  endtask

  // Run
  initial begin
    test_name = "sustained";
    period_ns = 1.0;
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    send_phase = 61;
    void'($value$plusargs("phase=%d", send_phase));
    case_path    = $sformatf("tests/cases/lane/%s.hex", test_name);
    sustained    = (test_name == "sustained");
    slow_sink    = (test_name == "backpressure");
    reset_run    = (test_name == "reset");
    interlock_run = (test_name == "interlock");
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    errors       = 0;
    $display("mti_lane_tb: run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    if (sustained) begin
      $display("  samples sent every 64 cycles, %0d cycles after a frame start", send_phase);
    end

    // Start the clock and hold the lane in reset
    core_clk       = 1'b0;
    core_rst_n     = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 4'd0;
    in_reset       = 1'b0;
    traffic_on     = 1'b0;
    rebase_pending = 1'b0;
    reset_done     = 1'b0;
    drive_idle();
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none

    // Prepare the memory: all ones, then swept to zero
    load_cases();
    for (int w = 0; w < WORDS; w++) begin
      factor_mem[w]  = '1;
      history_mem[w] = '1;
    end
    sent_in_segment  = 0;
    first_start      = 0;
    last_start       = 0;
    start_count      = 0;
    second_start     = 0;
    saturations      = 0;
    exact_starts     = 0;
    timed_writes     = 0;
    ready_rise_cycle = -1;
    next_pop         = 0;
    apply_reset(20);
    release_cycle    = cycle;
    frame_origin     = release_cycle + 2;
    ready_rise_cycle = -1;
    sweep_memory();
    rebase(0);
    last_progress = cycle;
    $display("  cycle %0d: reset released, memory set to all ones and swept to zero", cycle);
    @(negedge core_clk);
    traffic_on = 1'b1;
    check_ready_rise();

    // Reset mid-traffic and restart from the fresh segment
    if (reset_run) begin
      reset_mid_traffic();
      check_release_pins();
      check_ready_rise();
    end

    // Wait for every result, then for stray requests
    wait (result_position >= bin_count);
    repeat (400) @(posedge core_clk);
    if (fac_read_position != bin_count || his_read_position != bin_count || his_write_count != bin_count
        || fac_write_position != bin_count || fac_busy || his_busy) begin
      report_error($sformatf("accesses: %0d factor reads, %0d history reads, %0d history writes, factor writes up to bin %0d, of %0d bins",
                             fac_read_position, his_read_position, his_write_count, fac_write_position,
                             bin_count));
    end
    if (sustained) begin
      $display("FIGURE lane_bin_cycles %0d", (last_start - second_start + (start_count - 2) / 2) / (start_count - 2));
    end
    $display("  %0d bins, %0d results checked, %0d saturated, %0d cycles", bin_count, result_position, saturations,
             cycle);
    $display("  %0d starts checked to the cycle, %0d factor writes timed from their start", exact_starts,
             timed_writes);
    if (errors != 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
