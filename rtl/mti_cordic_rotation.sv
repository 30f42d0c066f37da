// CORDIC rotation unit

module mti_cordic_rotation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        begin_pass,
  input  logic [16:0] sign_word,
  input  logic        sign_late,
  input  logic        load_x,
  input  logic        load_y,
  input  logic [19:0] x_load,
  input  logic [19:0] y_load,
  input  logic        fast_x,
  input  logic [19:0] x_fast,
  output logic [19:0] x,
  output logic [19:0] y,
  output logic [19:0] y_iteration,
  output logic        direction
);

  logic        unit_enable;
  logic        unit_clk;
  logic        running;
  logic [4:0]  count;
  logic [16:0] copy;
  logic        copy_top;
  logic [19:0] x_shifted;
  logic [19:0] y_shifted;
  logic [20:0] x_sum;
  logic [20:0] y_sum;
  logic [19:0] x_iteration;
  logic        iterate_x;
  logic        iterate_y;
  logic [19:0] x_held;
  logic [19:0] y_held;

  // Clock the unit only while it loads or iterates
  assign unit_enable = running | begin_pass | load_x | load_y | fast_x | ~rst_n;

  mti_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Count the iterations of a pass
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= 5'd0;
    end else if (begin_pass) begin
      running <= 1'b1;
      count   <= 5'd0;
    end else if (running) begin
      running <= count != 5'd17;
      count   <= count + 5'd1;
    end
  end

  // Replay the sign word from the local copy, bit 0 first
  // Bit 17 arrives one cycle after the word, because the vectoring unit
  // records it in the edge that starts this pass. It enters in the first
  // iteration, in time to reach bit 0 for the last one.
  assign direction = copy[0];
  assign copy_top  = (count == 5'd0) ? sign_late : 1'b0;

  always_ff @(posedge unit_clk) begin
    if (begin_pass) begin
      copy <= sign_word;
    end else if (running) begin
      copy <= {copy_top, copy[16:1]};
    end
  end

  // Shift by the iteration index
  assign x_shifted = $signed(x) >>> count;
  assign y_shifted = $signed(y) >>> count;

  // Add or subtract by the replayed direction
  // The carry-in rides in an extra low bit, so each sum maps to one adder.
  assign x_sum       = {x, 1'b1} + {y_shifted ^ {20{direction}}, direction};
  assign y_sum       = {y, 1'b1} + {x_shifted ^ {20{~direction}}, ~direction};
  assign x_iteration = x_sum[20:1];
  assign y_iteration = y_sum[20:1];

  // Select the loaded or held value ahead of the iteration mux
  assign x_held    = load_x ? x_load : x;
  assign y_held    = load_y ? y_load : y;
  assign iterate_x = running & ~load_x & ~fast_x;
  assign iterate_y = running & ~load_y;

  always_ff @(posedge unit_clk) begin
    if (iterate_x) begin
      x <= x_iteration;
    end else if (fast_x) begin
      x <= x_fast;
    end else begin
      x <= x_held;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (iterate_y) begin
      y <= y_iteration;
    end else begin
      y <= y_held;
    end
  end

endmodule
