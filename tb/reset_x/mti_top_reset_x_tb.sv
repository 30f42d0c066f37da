// Top four-state reset bench

`timescale 1ns / 1ps

module mti_top_reset_x_tb;

  localparam int LANES = 12;
  localparam realtime CFG_RELEASE = 31.1ns;
  localparam realtime CORE_RELEASE = 45.3ns;
  localparam int IDLE_CYCLES = 500;
  localparam int SAMPLES = 24;
  localparam int DRAIN_CYCLES = 1200;
  localparam int READY_TIMEOUT = 2000;
  localparam int ACK_TIMEOUT = 20;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [10:0] in_bin;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [15:0] out_power;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [50:0] scan_out;

  // Run cfg_clk at 200 MHz with an offset, since it is asynchronous to core_clk
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  mti_top u_top (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_bin     (in_bin),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({51{1'bx}}),
    .scan_out   (scan_out)
  );

  // Check each domain's control outputs at every falling edge from the release of its reset on
  // The first unknown value of each output is reported and the rest are counted.
  logic  core_checking = 1'b0;
  logic  cfg_checking = 1'b0;
  int    core_cycle = 0;
  int    cfg_cycle = 0;
  int    unknown_count = 0;
  int    result_count = 0;
  string names [8];
  int    unknown_cycles [8];

  initial begin
    names[0] = "in_ready";
    names[1] = "out_valid";
    names[2] = "bin_ready";
    names[3] = "res_valid";
    names[4] = "fac_req";
    names[5] = "his_req";
    names[6] = "sts_sat";
    names[7] = "reg_ack";
    for (int n = 0; n < 8; n++) begin
      unknown_cycles[n] = 0;
    end
  end

  task automatic check_known(int n, int cycle, logic [LANES-1:0] value, int width);
    logic unknown;

    unknown = 1'b0;
    for (int lane = 0; lane < width; lane++) begin
      if (value[lane] !== 1'b0 && value[lane] !== 1'b1) begin
        if (unknown_cycles[n] == 0 && !unknown) begin
          if (width == 1) begin
            $display("reset_x: FAIL mti_top %s is %b at %0t ps, cycle %0d after its reset", names[n], value[lane],
                     $realtime, cycle);
          end else begin
            $display("reset_x: FAIL mti_top u_lane_%0d %s is %b at %0t ps, cycle %0d after its reset", lane,
                     names[n], value[lane], $realtime, cycle);
          end
        end
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      unknown_cycles[n]++;
      unknown_count++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycle++;
      check_known(0, core_cycle, LANES'(in_ready), 1);
      check_known(1, core_cycle, LANES'(out_valid), 1);
      check_known(2, core_cycle, u_top.lane_bin_ready, LANES);
      check_known(3, core_cycle, u_top.lane_res_valid, LANES);
      check_known(4, core_cycle, u_top.lane_fac_req, LANES);
      check_known(5, core_cycle, u_top.lane_his_req, LANES);
      check_known(6, core_cycle, u_top.lane_sts_sat, LANES);
      if (out_valid === 1'b1) begin
        result_count++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_cycle++;
      check_known(7, cfg_cycle, LANES'(reg_ack), 1);
    end
  end

  // Make one register access by the four-phase handshake
  logic stalled = 1'b0;

  task automatic wait_for_ack(logic level);
    for (int wait_cycles = 0; reg_ack !== level && !stalled; wait_cycles++) begin
      if (wait_cycles == ACK_TIMEOUT) begin
        $display("reset_x: FAIL mti_top reg_ack not %b within %0d cfg_clk cycles", level, ACK_TIMEOUT);
        stalled = 1'b1;
      end else begin
        @(negedge cfg_clk);
      end
    end
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    wait_for_ack(1'b1);
    if (!write && !stalled) begin
      $display("reset_x: mti_top register 0x%04h reads 0x%08h", address, reg_rdata);
    end
    reg_req   = 1'b0;
    reg_we    = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
    wait_for_ack(1'b0);
  endtask

  initial begin
    // Hold both resets with the data inputs unknown
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    in_valid   = 1'b0;
    in_i       = 'x;
    in_q       = 'x;
    in_bin     = 'x;
    reg_req    = 1'b0;
    reg_we     = 'x;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    #(CFG_RELEASE);
    cfg_rst_n    = 1'b1;
    cfg_checking = 1'b1;
    $display("reset_x: mti_top cfg reset released at %0t ps", $realtime);
    #(CORE_RELEASE - CFG_RELEASE);
    core_rst_n    = 1'b1;
    core_checking = 1'b1;
    $display("reset_x: mti_top core reset released at %0t ps", $realtime);

    // Idle with unknown data
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("reset_x: mti_top %0d idle core cycles checked, %0d unknown control values", IDLE_CYCLES,
             unknown_count);

    // Read and write registers, then send the first bins of a symbol
    register_access(1'b0, 16'h0008, 'x);
    register_access(1'b0, 16'h0020, 'x);
    register_access(1'b1, 16'h0004, 32'h0000_0001);
    for (int n = 0; n < SAMPLES && !stalled; n++) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_i     = 16'(900 * (n + 1));
      in_q     = 16'(-500 * (n + 1));
      in_bin   = 11'(n);
      @(posedge core_clk);
      for (int wait_cycles = 0; in_ready !== 1'b1 && !stalled; wait_cycles++) begin
        if (wait_cycles == READY_TIMEOUT) begin
          $display("reset_x: FAIL mti_top in_ready not high within %0d cycles", READY_TIMEOUT);
          stalled = 1'b1;
        end else begin
          @(posedge core_clk);
        end
      end
      @(negedge core_clk);
      in_valid = 1'b0;
      in_i     = 'x;
      in_q     = 'x;
      in_bin   = 'x;
    end
    if (!stalled) begin
      repeat (DRAIN_CYCLES) @(negedge core_clk);
    end
    $display("reset_x: mti_top %0d samples sent, %0d results, %0d core and %0d cfg cycles checked", SAMPLES,
             result_count, core_cycle, cfg_cycle);

    // Give the verdict
    for (int n = 0; n < 8; n++) begin
      if (unknown_cycles[n] != 0) begin
        $display("reset_x: FAIL mti_top %s unknown in %0d cycles", names[n], unknown_cycles[n]);
      end
    end
    if (result_count != SAMPLES) begin
      $display("reset_x: FAIL mti_top %0d results for %0d samples", result_count, SAMPLES);
    end
    if (unknown_count != 0 || stalled || result_count != SAMPLES) begin
      $fatal(1, "reset_x: mti_top failed");
    end
    $display("reset_x: PASS mti_top, no unknown control output in %0d core cycles", core_cycle);
    $finish;
  end

endmodule
