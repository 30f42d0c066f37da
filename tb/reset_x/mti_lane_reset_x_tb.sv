// Lane tile four-state reset bench

`timescale 1ns / 1ps

module mti_lane_reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int BINS = 4;
  localparam int TRAFFIC_CYCLES = 900;
  localparam int READY_TIMEOUT = 200;

  logic         core_clk = 1'b0;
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
  logic         sts_sat;
  logic [3:0]   scan_out;

  always #0.5 core_clk = ~core_clk;

  mti_lane u_lane (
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
    .ctl_k      (2'd2),
    .ctl_enable (1'b1),
    .sts_sat    (sts_sat),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'bxxxx),
    .scan_out   (scan_out)
  );

  // Grant each request two cycles later and drive read data only in the cycle after a read grant
  logic [1:0] fac_delay;
  logic [1:0] his_delay;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      fac_delay <= '0;
      his_delay <= '0;
      fac_gnt   <= 1'b0;
      his_gnt   <= 1'b0;
    end else begin
      fac_delay <= {fac_delay[0], fac_req === 1'b1};
      his_delay <= {his_delay[0], his_req === 1'b1};
      fac_gnt   <= fac_delay[1];
      his_gnt   <= his_delay[1];
    end
    fac_rdata <= (fac_gnt === 1'b1 && fac_we === 1'b0) ? {8{$urandom}} : {256{1'bx}};
    his_rdata <= (his_gnt === 1'b1 && his_we === 1'b0) ? {4{$urandom}} : {113{1'bx}};
  end

  // Check the control outputs at every falling edge from the release of the reset on
  // The first unknown value of each output is reported and the rest are counted.
  logic  checking = 1'b0;
  int    cycle = 0;
  int    unknown_count = 0;
  int    result_count = 0;
  string names [5];
  int    unknown_cycles [5];

  initial begin
    names[0] = "bin_ready";
    names[1] = "res_valid";
    names[2] = "fac_req";
    names[3] = "his_req";
    names[4] = "sts_sat";
    for (int n = 0; n < 5; n++) begin
      unknown_cycles[n] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      logic [4:0] values;

      cycle++;
      values = {sts_sat, his_req, fac_req, res_valid, bin_ready};
      for (int n = 0; n < 5; n++) begin
        if (values[n] !== 1'b0 && values[n] !== 1'b1) begin
          if (unknown_cycles[n] == 0) begin
            $display("reset_x: FAIL mti_lane %s is %b at %0t ps, cycle %0d after the reset", names[n], values[n],
                     $realtime, cycle);
          end
          unknown_cycles[n]++;
          unknown_count++;
        end
      end
    end
  end

  // Pop every result with a one-cycle strobe, at most one per 8 cycles
  initial begin
    res_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      if (checking && res_valid === 1'b1) begin
        res_ready = 1'b1;
        result_count++;
        @(negedge core_clk);
        res_ready = 1'b0;
        repeat (7) @(negedge core_clk);
      end
    end
  end

  initial begin
    logic stalled;

    // Hold the reset with the data inputs unknown
    core_rst_n = 1'b0;
    bin_valid  = 1'b0;
    bin_i      = 'x;
    bin_q      = 'x;
    bin_addr   = 'x;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking   = 1'b1;
    $display("reset_x: mti_lane reset released at %0t ps after %0d cycles", $realtime, RESET_CYCLES);

    // Idle with unknown data
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("reset_x: mti_lane %0d idle cycles checked, %0d unknown control values", IDLE_CYCLES, unknown_count);

    // Send a few samples, each once bin_ready has been seen after the previous send
    stalled = 1'b0;
    for (int n = 0; n < BINS && !stalled; n++) begin
      for (int wait_cycles = 0; bin_ready !== 1'b1 && !stalled; wait_cycles++) begin
        if (wait_cycles == READY_TIMEOUT) begin
          $display("reset_x: FAIL mti_lane bin_ready not high within %0d cycles", READY_TIMEOUT);
          stalled = 1'b1;
        end else begin
          @(negedge core_clk);
        end
      end
      if (!stalled) begin
        bin_valid = 1'b1;
        bin_i     = 16'(1000 * (n + 1));
        bin_q     = 16'(-700 * (n + 1));
        bin_addr  = 7'(3 * n);
        @(negedge core_clk);
        bin_valid = 1'b0;
        bin_i     = 'x;
        bin_q     = 'x;
        bin_addr  = 'x;
        repeat (8) @(negedge core_clk);
      end
    end
    if (!stalled) begin
      repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    end
    $display("reset_x: mti_lane %0d samples sent, %0d results taken, %0d cycles checked", BINS, result_count, cycle);

    // Give the verdict
    for (int n = 0; n < 5; n++) begin
      if (unknown_cycles[n] != 0) begin
        $display("reset_x: FAIL mti_lane %s unknown in %0d of %0d cycles", names[n], unknown_cycles[n], cycle);
      end
    end
    if (result_count != BINS) begin
      $display("reset_x: FAIL mti_lane %0d results for %0d samples", result_count, BINS);
    end
    if (unknown_count != 0 || stalled || result_count != BINS) begin
      $fatal(1, "reset_x: mti_lane failed");
    end
    $display("reset_x: PASS mti_lane, no unknown control output in %0d cycles", cycle);
    $finish;
  end

endmodule
