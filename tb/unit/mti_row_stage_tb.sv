// Row stage unit testbench

`timescale 1ns / 1ps

module mti_row_stage_tb;

  localparam int MAX_BINS = 2048;
  localparam int STAGES = 3;
  localparam int TIMEOUT_CYCLES = 400000;

  // Stimulus record fields
  localparam int STIMULUS_BITS = 336;
  localparam int STIMULUS_MARK = 335;
  localparam int K_SEL_AT = 0;
  localparam int IDLE_AT = 2;
  localparam int ROW_AT = 8;
  localparam int GAMMA_AT = 168;
  localparam int DIAG_AT = 188;
  localparam int ELEM_AT = 208;

  // Expected record fields
  localparam int EXPECTED_BITS = 288;
  localparam int EXPECTED_MARK = 287;
  localparam int ROW_OUT_AT = 0;
  localparam int GAMMA_OUT_AT = 120;
  localparam int DIAG_OUT_AT = 140;
  localparam int ELEM_OUT_AT = 160;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [31:0] cycle;
  int          errors = 0;
  int          bins_checked [STAGES];
  logic        stage_done [STAGES];

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 32'd0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("mti_row_stage_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Run one stage per column count, each against its own vectors
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int M = 3 - s;
    localparam int ROW_LATENCY = 57 + 2 * M;
    localparam int FACTOR_LATENCY = 75 + 2 * M;

    logic [STIMULUS_BITS-1:0] stimulus [0:MAX_BINS-1];
    logic [EXPECTED_BITS-1:0] expected [0:MAX_BINS-1];
    int                       bin_count;
    int                       started;
    int                       rows_seen;
    int                       factors_seen;
    logic [31:0]              start_cycle [0:MAX_BINS-1];

    logic                     start;
    logic [1:0]               k_sel;
    logic [M:0][19:0]         row_re;
    logic [M:0][19:0]         row_im;
    logic [19:0]              gamma_in;
    logic [19:0]              diag_in;
    logic [M-1:0][19:0]       elem_re;
    logic [M-1:0][19:0]       elem_im;
    logic                     row_valid;
    logic [M-1:0][19:0]       row_out_re;
    logic [M-1:0][19:0]       row_out_im;
    logic [19:0]              gamma_out;
    logic                     factor_valid;
    logic [19:0]              diag_out;
    logic [M-1:0][19:0]       elem_out_re;
    logic [M-1:0][19:0]       elem_out_im;

    logic [M-1:0][19:0]       held_row_re;
    logic [M-1:0][19:0]       held_row_im;
    logic [19:0]              held_gamma;
    logic [19:0]              held_diag;
    logic [M-1:0][19:0]       held_elem_re;
    logic [M-1:0][19:0]       held_elem_im;

    mti_row_stage #(.COLUMNS(M)) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (start),
      .k_sel         (k_sel),
      .row_re        (row_re),
      .row_im        (row_im),
      .gamma_in      (gamma_in),
      .diag_in       (diag_in),
      .elem_re       (elem_re),
      .elem_im       (elem_im),
      .rescale_shift (1'b0),
      .rescale_part  (20'd0),
      .row_valid     (row_valid),
      .row_out_re    (row_out_re),
      .row_out_im    (row_out_im),
      .gamma_out     (gamma_out),
      .factor_valid  (factor_valid),
      .diag_out      (diag_out),
      .elem_out_re   (elem_out_re),
      .elem_out_im   (elem_out_im)
    );

    // Load the vectors and count the records
    initial begin
      string folder;
      if (!$value$plusargs("cases=%s", folder)) begin
        folder = "tests/cases/stage";
      end
      for (int b = 0; b < MAX_BINS; b++) begin
        stimulus[b] = '0;
        expected[b] = '0;
      end
      $readmemh($sformatf("%s/columns%0d_stimulus.hex", folder, M), stimulus);
      $readmemh($sformatf("%s/columns%0d_expected.hex", folder, M), expected);
      bin_count = 0;
      while (bin_count < MAX_BINS && stimulus[bin_count][STIMULUS_MARK] && expected[bin_count][EXPECTED_MARK]) begin
        bin_count = bin_count + 1;
      end
      $display("mti_row_stage_tb: stage with %0d columns: %0d bins from %s", M, bin_count, folder);
      if (bin_count == 0) begin
        fail($sformatf("stage %0d: no vectors", M));
      end
    end

    // Drive the inputs with noise outside the start cycle
    task automatic drive_noise();
      start    = 1'b0;
      k_sel    = 2'($urandom);
      row_re   = '0;
      row_im   = '0;
      elem_re  = '0;
      elem_im  = '0;
      for (int i = 0; i <= M; i++) begin
        row_re[i] = 20'($urandom);
        row_im[i] = 20'($urandom);
      end
      for (int j = 0; j < M; j++) begin
        elem_re[j] = 20'($urandom);
        elem_im[j] = 20'($urandom);
      end
      gamma_in = 20'($urandom);
      diag_in  = 20'($urandom);
    endtask

    // Start each bin exactly 64 cycles after the previous one, or after
    // whole idle frames
    initial begin
      started = 0;
      drive_noise();
      @(posedge rst_n);
      repeat (5 + 7 * s) @(negedge clk);
      for (int b = 0; b < bin_count; b++) begin
        repeat (64 * int'(stimulus[b][IDLE_AT +: 2])) @(negedge clk);
        start    = 1'b1;
        k_sel    = stimulus[b][K_SEL_AT +: 2];
        for (int i = 0; i <= M; i++) begin
          row_re[i] = stimulus[b][ROW_AT + 40 * i +: 20];
          row_im[i] = stimulus[b][ROW_AT + 40 * i + 20 +: 20];
        end
        gamma_in = stimulus[b][GAMMA_AT +: 20];
        diag_in  = stimulus[b][DIAG_AT +: 20];
        for (int j = 0; j < M; j++) begin
          elem_re[j] = stimulus[b][ELEM_AT + 40 * j +: 20];
          elem_im[j] = stimulus[b][ELEM_AT + 40 * j + 20 +: 20];
        end
        start_cycle[b] = cycle;
        started = started + 1;
        @(negedge clk);
        drive_noise();
        repeat (63) @(negedge clk);
      end
    end

    // Check every row and factor result, its cycle, and that it is held
    initial begin
      rows_seen    = 0;
      factors_seen = 0;
      stage_done[s] = 1'b0;
      bins_checked[s] = 0;
      @(posedge rst_n);
      forever begin
        @(negedge clk);

        if (row_valid) begin
          if (rows_seen >= started) begin
            fail($sformatf("stage %0d: row_valid without a bin", M));
          end else begin
            if (cycle != start_cycle[rows_seen] + ROW_LATENCY) begin
              fail($sformatf("stage %0d bin %0d: row_valid %0d cycles after start", M, rows_seen,
                             cycle - start_cycle[rows_seen]));
            end
            for (int j = 0; j < M; j++) begin
              if (row_out_re[j] !== expected[rows_seen][ROW_OUT_AT + 40 * j +: 20]) begin
                fail($sformatf("stage %0d bin %0d: row_out_re[%0d] %h, expected %h", M, rows_seen, j,
                               row_out_re[j], expected[rows_seen][ROW_OUT_AT + 40 * j +: 20]));
              end
              if (row_out_im[j] !== expected[rows_seen][ROW_OUT_AT + 40 * j + 20 +: 20]) begin
                fail($sformatf("stage %0d bin %0d: row_out_im[%0d] %h, expected %h", M, rows_seen, j,
                               row_out_im[j], expected[rows_seen][ROW_OUT_AT + 40 * j + 20 +: 20]));
              end
            end
            if (gamma_out !== expected[rows_seen][GAMMA_OUT_AT +: 20]) begin
              fail($sformatf("stage %0d bin %0d: gamma_out %h, expected %h", M, rows_seen, gamma_out,
                             expected[rows_seen][GAMMA_OUT_AT +: 20]));
            end
          end
          held_row_re = row_out_re;
          held_row_im = row_out_im;
          held_gamma  = gamma_out;
          rows_seen   = rows_seen + 1;
        end else if (rows_seen > 0) begin
          if (row_out_re !== held_row_re || row_out_im !== held_row_im || gamma_out !== held_gamma) begin
            fail($sformatf("stage %0d: row output changed between row_valid strobes", M));
          end
        end

        if (factor_valid) begin
          if (factors_seen >= started) begin
            fail($sformatf("stage %0d: factor_valid without a bin", M));
          end else begin
            if (cycle != start_cycle[factors_seen] + FACTOR_LATENCY) begin
              fail($sformatf("stage %0d bin %0d: factor_valid %0d cycles after start", M, factors_seen,
                             cycle - start_cycle[factors_seen]));
            end
            if (diag_out !== expected[factors_seen][DIAG_OUT_AT +: 20]) begin
              fail($sformatf("stage %0d bin %0d: diag_out %h, expected %h", M, factors_seen, diag_out,
                             expected[factors_seen][DIAG_OUT_AT +: 20]));
            end
            for (int j = 0; j < M; j++) begin
              if (elem_out_re[j] !== expected[factors_seen][ELEM_OUT_AT + 40 * j +: 20]) begin
                fail($sformatf("stage %0d bin %0d: elem_out_re[%0d] %h, expected %h", M, factors_seen, j,
                               elem_out_re[j], expected[factors_seen][ELEM_OUT_AT + 40 * j +: 20]));
              end
              if (elem_out_im[j] !== expected[factors_seen][ELEM_OUT_AT + 40 * j + 20 +: 20]) begin
                fail($sformatf("stage %0d bin %0d: elem_out_im[%0d] %h, expected %h", M, factors_seen, j,
                               elem_out_im[j], expected[factors_seen][ELEM_OUT_AT + 40 * j + 20 +: 20]));
              end
            end
          end
          held_diag     = diag_out;
          held_elem_re  = elem_out_re;
          held_elem_im  = elem_out_im;
          factors_seen  = factors_seen + 1;
          bins_checked[s] = factors_seen;
          if (factors_seen % 100 == 0) begin
            $display("mti_row_stage_tb: stage with %0d columns: %0d bins checked, %0d errors so far", M,
                     factors_seen, errors);
          end
        end else if (factors_seen > 0) begin
          if (diag_out !== held_diag || elem_out_re !== held_elem_re || elem_out_im !== held_elem_im) begin
            fail($sformatf("stage %0d: factor output changed between factor_valid strobes", M));
          end
        end

        if (factors_seen == bin_count && rows_seen == bin_count && started == bin_count && !stage_done[s]) begin
          stage_done[s] = 1'b1;
        end
      end
    end
  end

  // Reset, run, and check that idle units are clock gated
  initial begin
    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("mti_row_stage_tb: reset released");

    fork
      begin
        wait (stage_done[0] && stage_done[1] && stage_done[2]);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        fail("timeout before every bin was checked");
      end
    join_any
    disable fork;

    repeat (200) @(negedge clk);
    if (g_stage[0].u_stage.u_vector.unit_enable || g_stage[0].u_stage.u_gamma.unit_enable ||
        g_stage[0].u_stage.g_column[0].u_column_a.unit_enable || g_stage[0].u_stage.g_column[0].u_column_b.unit_enable ||
        g_stage[0].u_stage.g_column[1].u_column_a.unit_enable || g_stage[0].u_stage.g_column[1].u_column_b.unit_enable ||
        g_stage[0].u_stage.g_column[2].u_column_a.unit_enable || g_stage[0].u_stage.g_column[2].u_column_b.unit_enable ||
        g_stage[1].u_stage.u_vector.unit_enable || g_stage[1].u_stage.u_gamma.unit_enable ||
        g_stage[2].u_stage.u_vector.unit_enable || g_stage[2].u_stage.u_gamma.unit_enable) begin
      fail("a CORDIC clock gate is enabled while the stages are idle");
    end

    $display("mti_row_stage_tb: bins checked: %0d (3 columns), %0d (2 columns), %0d (1 column)",
             bins_checked[0], bins_checked[1], bins_checked[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("mti_row_stage_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
