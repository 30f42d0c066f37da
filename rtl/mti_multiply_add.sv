// Pipelined multiply-add

module mti_multiply_add (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic [19:0] b,
  input  logic [40:0] addend_a,
  input  logic [40:0] addend_b,
  output logic [40:0] result
);

  // The result, a * b + addend_a + addend_b modulo 2^41 with a and b signed,
  // leaves four cycles after its operands. The carry-save tree has no carry
  // chain, and the final add is split into 14-bit pieces, one per cycle, so
  // that no cycle holds a long ripple path whatever adder the mapper picks.
  localparam int ROWS  = 23;
  localparam int WIDTH = 41;

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  // Form the Baugh-Wooley partial products, the sign constant and the addends
  always_comb begin
    for (int j = 0; j < 20; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 20; i++) begin
        if ((i == 19) != (j == 19)) begin
          rows[j][i + j] = ~(a[i] & b[j]);
        end else begin
          rows[j][i + j] = a[i] & b[j];
        end
      end
    end
    rows[20] = (41'd1 << 40) | (41'd1 << 39) | (41'd1 << 20);
    rows[21] = addend_a;
    rows[22] = addend_b;
  end

  // Reduce to two rows with carry-save adders: 23, 16, 11, 8, 6, 4, 3, 2
  logic [WIDTH-1:0] level [ROWS];
  logic [WIDTH-1:0] reduced [ROWS];

  always_comb begin
    int count;
    int next;

    for (int r = 0; r < ROWS; r++) begin
      level[r] = rows[r];
    end
    count = ROWS;
    for (int pass = 0; pass < 7; pass++) begin
      next = 0;
      for (int r = 0; r < ROWS; r++) begin
        reduced[r] = '0;
      end
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < count) begin
          reduced[next]     = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
          reduced[next + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                               | (level[3 * g + 1] & level[3 * g + 2])) << 1;
          next              = next + 2;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * (count / 3) && r < count) begin
          reduced[next] = level[r];
          next          = next + 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        level[r] = reduced[r];
      end
      count = next;
    end
    sum_row   = level[0];
    carry_row = level[1];
  end

  // Register the two rows
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;

  always_ff @(posedge clk) begin
    sum_1   <= sum_row;
    carry_1 <= carry_row;
  end

  // Add bits 13 to 0
  logic [14:0] low_2;
  logic [26:0] sum_2;
  logic [26:0] carry_2;

  always_ff @(posedge clk) begin
    low_2   <= {1'b0, sum_1[13:0]} + {1'b0, carry_1[13:0]};
    sum_2   <= sum_1[40:14];
    carry_2 <= carry_1[40:14];
  end

  // Add bits 27 to 14
  logic [13:0] low_3;
  logic [14:0] middle_3;
  logic [12:0] sum_3;
  logic [12:0] carry_3;

  always_ff @(posedge clk) begin
    low_3    <= low_2[13:0];
    middle_3 <= {1'b0, sum_2[13:0]} + {1'b0, carry_2[13:0]} + 15'(low_2[14]);
    sum_3    <= sum_2[26:14];
    carry_3  <= carry_2[26:14];
  end

  // Add bits 40 to 28
  always_ff @(posedge clk) begin
    result <= {sum_3 + carry_3 + 13'(middle_3[14]), middle_3[13:0], low_3};
  end

endmodule
