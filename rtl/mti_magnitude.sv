// Magnitude bit length of a set of parts

module mti_magnitude #(
  parameter int PARTS = 8,
  parameter int WIDTH = 16
) (
  input  logic [PARTS-1:0][WIDTH-1:0] parts,
  output logic [4:0]                  length
);

  // Take each part's one's complement magnitude, |v| or |v| - 1 below zero,
  // so that a part needs one bit less than its two's complement width
  logic [PARTS-1:0][WIDTH-2:0] magnitude;
  logic [WIDTH-2:0]            combined;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    assign magnitude[p] = parts[p][WIDTH-2:0] ^ {(WIDTH - 1){parts[p][WIDTH-1]}};
  end

  always_comb begin
    combined = '0;
    for (int p = 0; p < PARTS; p++) begin
      combined = combined | magnitude[p];
    end
  end

  // Find the highest set bit, 0 when none is set
  always_comb begin
    length = 5'd0;
    for (int b = 0; b < WIDTH - 1; b++) begin
      if (combined[b]) begin
        length = 5'(b + 1);
      end
    end
  end

endmodule
