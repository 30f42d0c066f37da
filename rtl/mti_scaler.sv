// Constant scaler

module mti_scaler (
  input  logic        clk,
  input  logic [19:0] operand,
  input  logic [2:0]  operation,
  input  logic [1:0]  k_sel,
  output logic [19:0] result,
  output logic        below_zero
);

  localparam logic [2:0] OP_ROOT      = 3'd0;
  localparam logic [2:0] OP_ROOT_GAIN = 3'd1;
  localparam logic [2:0] OP_GAIN      = 3'd2;
  localparam logic [2:0] OP_INV_GAIN  = 3'd3;
  localparam logic [2:0] OP_INV_GAIN2 = 3'd4;
  localparam logic [2:0] OP_INV_GAIN3 = 3'd5;
  localparam logic [2:0] OP_DIAG      = 3'd6;

  logic [18:0]        constant;
  logic [18:0]        root;
  logic [18:0]        root_gain;
  logic [19:0]        operand_q;
  logic [18:0]        constant_q;
  logic [2:0]         operation_q;
  logic               can_saturate;
  logic signed [27:0] round_term;
  logic signed [27:0] low_q;
  logic signed [25:0] middle_q;
  logic signed [25:0] high_q;
  logic               saturate_high_q;
  logic               saturate_low_q;
  logic signed [38:0] sum;

  // Look up sqrt(lambda) and sqrt(lambda) K for k = 4 + k_sel
  always_comb begin
    case (k_sel)
      2'd0: root = 19'd253820;
      2'd1: root = 19'd258015;
      2'd2: root = 19'd260088;
      default: root = 19'd261118;
    endcase
  end

  always_comb begin
    case (k_sel)
      2'd0: root_gain = 19'd417980;
      2'd1: root_gain = 19'd424890;
      2'd2: root_gain = 19'd428302;
      default: root_gain = 19'd429999;
    endcase
  end

  // Select the constant, 18 fraction bits
  always_comb begin
    case (operation)
      OP_ROOT: constant = root;
      OP_ROOT_GAIN: constant = root_gain;
      OP_GAIN: constant = 19'd431688;
      OP_INV_GAIN: constant = 19'd159188;
      OP_INV_GAIN2: constant = 19'd96667;
      OP_INV_GAIN3: constant = 19'd58701;
      OP_DIAG: constant = 19'd96667;
      default: constant = 19'd0;
    endcase
  end

  // Register the operand and its constant
  always_ff @(posedge clk) begin
    operand_q   <= operand;
    constant_q  <= constant;
    operation_q <= operation;
  end

  // Decide saturation from the operand
  // Of the constants, only K exceeds 1.0 and meets operands that it can
  // carry past 20 bits (sqrt(lambda) K only scales a widened Q4.12 diagonal).
  // K overflows exactly from |v| = 318376 on, after rounding, so the
  // saturation select is ready a stage before the sum.
  assign can_saturate = operation_q == OP_GAIN;

  // Form three partial products, the rounding term riding on the low one
  // The constant is positive, so the product is negative exactly when the
  // operand is, and then 2^17 - 1 rounds the tie away from zero. The new
  // diagonal takes 1/K^2 less its vectoring bias of 2 LSBs in the same term,
  // 2^17 - 2^19. A negative operand then gives a negative result with either
  // term, which the stage takes as 0.
  always_comb begin
    if (operation_q == OP_DIAG) begin
      round_term = -28'sd393216;
    end else if (operand_q[19]) begin
      round_term = 28'sh1ffff;
    end else begin
      round_term = 28'sh20000;
    end
  end

  // Flag a new diagonal below zero from its operand
  // With the bias the result is negative exactly for operands of 4 or less,
  // so the flag is ready a stage before the sum, as the saturation selects
  // are, and the stage's clamp does not wait for the sum's sign.
  always_ff @(posedge clk) begin
    low_q           <= $signed(operand_q) * $signed({1'b0, constant_q[6:0]}) + round_term;
    middle_q        <= $signed(operand_q) * $signed({1'b0, constant_q[12:7]});
    high_q          <= $signed(operand_q) * $signed({1'b0, constant_q[18:13]});
    saturate_high_q <= can_saturate && $signed(operand_q) >= 20'sd318376;
    saturate_low_q  <= can_saturate && $signed(operand_q) <= -20'sd318376;
    below_zero      <= operation_q == OP_DIAG && $signed(operand_q) <= 20'sd4;
  end

  // Add the parts, drop 18 fraction bits and saturate to 20 bits
  assign sum = 39'(low_q) + (39'(middle_q) <<< 7) + (39'(high_q) <<< 13);

  always_comb begin
    if (saturate_high_q) begin
      result = 20'h7ffff;
    end else if (saturate_low_q) begin
      result = 20'h80000;
    end else begin
      result = sum[37:18];
    end
  end

endmodule
