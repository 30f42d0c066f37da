// Output queue unit testbench

`timescale 1ns / 1ps

module mti_output_queue_tb;

  localparam int WIDTH = 48;
  localparam int POINTER_BITS = 2;
  localparam int DEPTH = 1 << POINTER_BITS;
  localparam int PRINTED_ERRORS = 20;

  // Sink modes
  localparam int SINK_TOGGLE = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;
  localparam int SINK_ALWAYS = 3;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             gate_n;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             out_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             delivered;

  always #0.5 clk = ~clk;

  mti_output_queue #(
    .WIDTH        (WIDTH),
    .POINTER_BITS (POINTER_BITS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gate_n    (gate_n),
    .push      (push),
    .push_data (push_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .delivered (delivered)
  );

  // Reference queue with out_ready on its pop, as in release 1.0
  // The port must show the same valid and data in every cycle.
  logic             reference_not_empty;
  logic             reference_valid;
  logic [WIDTH-1:0] reference_data;

  mti_fifo #(
    .WIDTH        (WIDTH),
    .POINTER_BITS (POINTER_BITS)
  ) u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (reference_valid && out_ready),
    .head_data (reference_data),
    .not_empty (reference_not_empty)
  );

  assign reference_valid = reference_not_empty && gate_n;

  // Bench state
  int               errors = 0;
  int               error_kinds [string];
  longint           cycle = 0;
  logic [WIDTH-1:0] expected [$];
  int unsigned      sequence_number = 0;
  int               pending = 0;
  bit               transfer = 1'b0;
  bit               hold_pending = 1'b0;
  logic [WIDTH-1:0] hold_data;
  int               sink_mode = SINK_RANDOM;
  int               source_percent = 100;
  bit               source_on = 1'b1;
  int               stall_left = 0;
  bit               in_reset = 1'b0;
  longint           pushed_total = 0;
  longint           transfers_total = 0;
  longint           dropped_total = 0;
  longint           window_cycles = 0;
  longint           window_transfers = 0;

  // Report a failure, the first few of each kind in full
  task automatic fail(string message, string kind = "");
    string key;
    key = (kind == "") ? message : kind;
    errors++;
    if (!error_kinds.exists(key)) begin
      error_kinds[key] = 0;
    end
    error_kinds[key]++;
    if (errors <= PRINTED_ERRORS) begin
      $display("mti_output_queue_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive the sink for this cycle
  function automatic bit sink_ready();
    case (sink_mode)
      SINK_TOGGLE: return (cycle % 2) == 0;
      SINK_RANDOM: return ($urandom % 2) == 0;
      SINK_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (($urandom % 16) == 0) begin
          stall_left = $urandom_range(1, 24);
        end
        return ($urandom % 8) != 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Check the port and drive the inputs at each falling edge, for the rising edge that follows
  task automatic step();
    bit               valid_before;
    logic [WIDTH-1:0] data_before;
    bit               ready;

    @(negedge clk);
    cycle++;

    // Take back the credit of the last transfer, as the merge does through delivered
    if (transfer) begin
      pending--;
    end
    if (delivered !== transfer) begin
      fail($sformatf("delivered is %b after an edge with transfer %b", delivered, transfer), "delivered");
    end

    // Check a word that was not taken
    if (hold_pending && !in_reset) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell while out_ready was low", "hold");
      end else if (out_data !== hold_data) begin
        fail($sformatf("out_data changed from %h to %h while out_ready was low", hold_data, out_data), "hold");
      end
    end

    // Compare with the reference queue
    if (out_valid !== reference_valid) begin
      fail($sformatf("out_valid %b, the reference queue's %b", out_valid, reference_valid), "reference");
    end else if (out_valid && out_data !== reference_data) begin
      fail($sformatf("out_data %h, the reference queue's %h", out_data, reference_data), "reference");
    end
    if (!gate_n && out_valid !== 1'b0) begin
      fail("out_valid is high while gate_n is low", "gate");
    end

    // Drive out_ready, with a pulse of the other value first, and check that the port does not follow it
    valid_before = out_valid;
    data_before = out_data;
    ready = sink_ready();
    out_ready = !ready;
    #0.05;
    if (out_valid !== valid_before || out_data !== data_before) begin
      fail("out_valid or out_data follows out_ready in the same cycle", "combinational");
    end
    out_ready = ready;
    #0.05;
    if (out_valid !== valid_before || out_data !== data_before) begin
      fail("out_valid or out_data follows out_ready in the same cycle", "combinational");
    end

    // Push a new word while a credit is free
    push = source_on && !in_reset && (pending < DEPTH) && (int'($urandom % 100) < source_percent);
    push_data = {16'(sequence_number), 32'($urandom)};
    if (push) begin
      expected.push_back(push_data);
      sequence_number++;
      pending++;
      pushed_total++;
    end else begin
      push_data = {WIDTH{1'bx}};
    end

    // Take the word that the rising edge transfers
    transfer = out_valid && out_ready;
    hold_pending = out_valid && !out_ready;
    hold_data = out_data;
    if (transfer) begin
      transfers_total++;
      window_transfers++;
      if (expected.size() == 0) begin
        fail($sformatf("word %h transferred with none expected", out_data), "extra word");
      end else begin
        if (out_data !== expected[0]) begin
          fail($sformatf("word %h transferred, expected %h (word %0d)", out_data, expected[0],
                         expected[0][47:32]), "wrong word");
        end
        void'(expected.pop_front());
      end
    end
    window_cycles++;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // Start a throughput window
  task automatic open_window();
    window_cycles = 0;
    window_transfers = 0;
  endtask

  // Reset in mid-traffic: the gate falls inside a cycle and the queue's reset follows a cycle later
  task automatic reset_in_traffic(int cycles);
    @(negedge clk);
    push = 1'b0;
    #0.2;
    gate_n = 1'b0;
    in_reset = 1'b1;
    #0.01;
    if (out_valid !== 1'b0) begin
      fail("out_valid did not fall in the cycle in which the gate fell", "gate");
    end
    transfer = 1'b0;
    hold_pending = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    run(cycles);
    dropped_total += longint'(expected.size());
    expected.delete();
    pending = 0;
    @(negedge clk);
    gate_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("mti_output_queue_tb: reset for %0d cycles in mid-traffic, %0d words dropped so far", cycles,
             dropped_total);
  endtask

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: the bench did not finish", "watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    int burst;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    out_ready = 1'b0;
    push = 1'b0;
    push_data = '0;
    gate_n = 1'b0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (4) @(negedge clk);
    gate_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("mti_output_queue_tb: reset released");

    // out_ready toggling every cycle
    sink_mode = SINK_TOGGLE;
    source_percent = 100;
    run(1000);
    source_percent = 60;
    run(1000);
    $display("mti_output_queue_tb: out_ready toggling: %0d words transferred", transfers_total);

    // Random ready and random stalls
    sink_mode = SINK_RANDOM;
    source_percent = 70;
    run(3000);
    sink_mode = SINK_STALLS;
    source_percent = 90;
    run(4000);
    $display("mti_output_queue_tb: random ready and stalls: %0d words transferred", transfers_total);

    // Full-rate bursts, each after a stall that fills the queue
    sink_mode = SINK_ALWAYS;
    source_percent = 100;
    for (int b = 0; b < 20; b++) begin
      sink_mode = SINK_STALLS;
      stall_left = 1000;
      run($urandom_range(6, 12));
      if (pending != DEPTH || int'(dut.count) != DEPTH) begin
        fail($sformatf("queue holds %0d words after a stall, expected %0d", dut.count, DEPTH), "fill");
      end
      stall_left = 0;
      sink_mode = SINK_ALWAYS;
      burst = $urandom_range(50, 300);
      open_window();
      run(burst);
      if (window_transfers != longint'(burst)) begin
        fail($sformatf("full-rate burst: %0d words in %0d cycles with out_ready high", window_transfers, burst),
             "full rate");
      end
    end
    $display("mti_output_queue_tb: full-rate bursts: 20 of one word a cycle, %0d words transferred",
             transfers_total);

    // Resets in mid-traffic
    sink_mode = SINK_STALLS;
    source_percent = 80;
    for (int r = 0; r < 5; r++) begin
      run($urandom_range(50, 400));
      reset_in_traffic($urandom_range(2, 8));
    end
    run(2000);

    // Drain
    source_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    run(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never left the queue", expected.size()), "lost word");
    end

    if (pushed_total != transfers_total + dropped_total) begin
      fail($sformatf("%0d words pushed, %0d transferred and %0d dropped by resets", pushed_total, transfers_total,
                     dropped_total), "count");
    end
    $display("mti_output_queue_tb: %0d cycles, %0d words pushed, %0d transferred, %0d dropped by resets", cycle,
             pushed_total, transfers_total, dropped_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (error_kinds[kind]) begin
        $display("mti_output_queue_tb: %0d errors of kind %s", error_kinds[kind], kind);
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
