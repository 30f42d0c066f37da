// Rounding shifter

module mti_round_shift #(
  parameter int WIDTH      = 20,
  parameter int LEFT_BITS  = 4,
  parameter int RIGHT_BITS = 5
) (
  input  logic [WIDTH-1:0]      value,
  input  logic                  left,
  input  logic [RIGHT_BITS-1:0] amount,
  output logic [WIDTH-1:0]      result
);

  // A right shift rounds to nearest with ties away from zero. A caller whose
  // right shift can pass WIDTH + 1 clamps it there, since every value rounds
  // to 0 from that shift on, and a caller holds a left shift to values whose
  // result fits WIDTH bits.
  logic [WIDTH:0]   extended;
  logic [WIDTH:0]   below;
  logic             sticky;
  logic             round_up;
  logic [WIDTH-1:0] truncated;
  logic [WIDTH-1:0] incremented;
  logic [WIDTH-1:0] right_result;
  logic [WIDTH-1:0] left_result;

  // Shift right, keeping the half bit below the result
  assign extended = $signed({value, 1'b0}) >>> amount;

  // Collect the bits under the half bit
  assign below  = ~({(WIDTH + 1){1'b1}} << amount);
  assign sticky = |(value & below[WIDTH:1]);

  // Round a tie up for a positive value and down for a negative one
  // The increment is formed beside the decision, which only selects it.
  assign round_up     = extended[0] & (~value[WIDTH-1] | sticky);
  assign truncated    = extended[WIDTH:1];
  assign incremented  = truncated + WIDTH'(1);
  assign right_result = round_up ? incremented : truncated;

  // Shift left
  assign left_result = value << amount[LEFT_BITS-1:0];

  assign result = left ? left_result : right_result;

endmodule
