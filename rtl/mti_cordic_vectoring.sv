// CORDIC vectoring unit

module mti_cordic_vectoring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_sample,
  input  logic [19:0] sample_re,
  input  logic [19:0] sample_im,
  input  logic        load_pair,
  input  logic [19:0] pair_x,
  output logic [19:0] x,
  output logic [17:0] record,
  output logic [17:0] phi,
  output logic        fold
);

  logic        unit_enable;
  logic        unit_clk;
  logic        running;
  logic        second_pass;
  logic [4:0]  count;
  logic        direction;
  logic [19:0] y;
  logic [19:0] x_shifted;
  logic [19:0] y_shifted;
  logic [20:0] x_sum;
  logic [20:0] y_sum;
  logic [19:0] x_iteration;
  logic [19:0] y_iteration;
  logic        negate;
  logic        first_direction;
  logic [19:0] sum_both;
  logic [20:0] sum_re_first;
  logic [20:0] sum_im_first;
  logic [19:0] sum_neither;
  logic [19:0] first_x;
  logic [19:0] first_y;
  logic        select_sample;
  logic        select_pair;
  logic        select_iteration;

  // Clock the unit only while it loads or iterates
  assign unit_enable = running | load_sample | load_pair | ~rst_n;

  mti_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Count the iterations of a pass
  // The first pass starts at iteration 1 because its load already made
  // iteration 0. The second pass is loaded in the edge of the first pass's
  // last iteration.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      second_pass <= 1'b0;
      count       <= 5'd0;
    end else if (load_sample) begin
      running     <= 1'b1;
      second_pass <= 1'b0;
      count       <= 5'd1;
    end else if (load_pair) begin
      running     <= 1'b1;
      second_pass <= 1'b1;
      count       <= 5'd0;
    end else if (running) begin
      running     <= count != 5'd17;
      count       <= count + 5'd1;
    end
  end

  // Fold the sample into the right half-plane
  assign negate = sample_re[19];

  // Take the sign of the folded imaginary part without negating it
  assign first_direction = negate ? (sample_im[19] ^ (|sample_im[18:0])) : sample_im[19];

  // Make iteration 0 of the first pass in the load
  // Folded and turned once, x and y are each one of re + im, re - im,
  // im - re and -re - im. All four are formed from the ports at once and
  // picked by the fold and the first direction, so no adder waits for them.
  assign sum_both     = sample_re + sample_im;
  assign sum_re_first = {sample_re, 1'b1} + {~sample_im, 1'b1};
  assign sum_im_first = {sample_im, 1'b1} + {~sample_re, 1'b1};
  assign sum_neither  = ~sample_re + ~sample_im + 20'd2;

  always_comb begin
    case ({negate, first_direction})
      2'b00: begin
        first_x = sum_both;
        first_y = sum_im_first[20:1];
      end
      2'b01: begin
        first_x = sum_re_first[20:1];
        first_y = sum_both;
      end
      2'b10: begin
        first_x = sum_neither;
        first_y = sum_re_first[20:1];
      end
      default: begin
        first_x = sum_im_first[20:1];
        first_y = sum_neither;
      end
    endcase
  end

  // Steer by the sign of y, zero counting as positive
  assign direction = y[19];

  // Shift by the iteration index
  assign x_shifted = $signed(x) >>> count;
  assign y_shifted = $signed(y) >>> count;

  // Add or subtract, the carry-in in an extra low bit
  assign x_sum       = {x, 1'b1} + {y_shifted ^ {20{direction}}, direction};
  assign y_sum       = {y, 1'b1} + {x_shifted ^ {20{~direction}}, ~direction};
  assign x_iteration = x_sum[20:1];
  assign y_iteration = y_sum[20:1];

  // Load the sample, load the pair (y takes the magnitude), or iterate
  assign select_sample    = load_sample;
  assign select_pair      = load_pair & ~load_sample;
  assign select_iteration = ~load_sample & ~load_pair;

  always_ff @(posedge unit_clk) begin
    x <= ({20{select_sample}} & first_x) | ({20{select_pair}} & pair_x) | ({20{select_iteration}} & x_iteration);
    y <= ({20{select_sample}} & first_y) | ({20{select_pair}} & x_iteration) | ({20{select_iteration}} & y_iteration);
  end

  // Record the directions, newest in bit 17
  always_ff @(posedge unit_clk) begin
    if (load_sample) begin
      record <= {first_direction, record[17:1]};
    end else if (running) begin
      record <= {direction, record[17:1]};
    end
  end

  // Keep phi for the rest of the bin, once the second pass starts
  always_ff @(posedge unit_clk) begin
    if (running && second_pass && count == 5'd0) begin
      phi <= record;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_sample) begin
      fold <= negate;
    end
  end

endmodule
