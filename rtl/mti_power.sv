// Residual and residual power

module mti_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  k_sel,
  input  logic [4:0]  scale,
  input  logic [19:0] eps_re,
  input  logic [19:0] eps_im,
  input  logic [19:0] gamma,
  input  logic [15:0] energy,
  output logic        done,
  output logic [15:0] res_re,
  output logic [15:0] res_im,
  output logic        res_sat,
  output logic [15:0] energy_out,
  output logic        energy_sat
);

  // Step sequence, one bit per cycle after start
  logic [15:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[14:0], start};
      done <= step[15];
    end
  end

  // Capture the operands and the sign of each residual product
  logic [19:0] eps_re_hold;
  logic [19:0] eps_im_hold;
  logic [19:0] gamma_hold;
  logic [15:0] energy_hold;
  logic [1:0]  k_hold;
  logic [4:0]  scale_hold;
  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (start) begin
      eps_re_hold <= eps_re;
      eps_im_hold <= eps_im;
      gamma_hold  <= gamma;
      energy_hold <= energy;
      k_hold      <= k_sel;
      scale_hold  <= scale;
      negative_re <= (eps_re[19] ^ gamma[19]) & (|eps_re) & (|gamma);
      negative_im <= (eps_im[19] ^ gamma[19]) & (|eps_im) & (|gamma);
    end
  end

  // Decode the stored power: E = M * 2^(e - 34)
  logic [11:0] significand;
  logic [4:0]  exponent;
  logic [2:0]  k;
  logic [18:0] decay_product;
  logic [5:0]  decay_shift;
  logic [52:0] decay_term;

  always_comb begin
    if (energy_hold[15:11] == 5'd0) begin
      significand = {1'b0, energy_hold[10:0]};
      exponent    = 5'd1;
    end else begin
      significand = {1'b1, energy_hold[10:0]};
      exponent    = energy_hold[15:11];
    end
  end

  // Form k = 4 + k_sel from the held select
  // Holding k itself would keep a register whose top bit is always 1.
  assign k = 3'd4 + {1'b0, k_hold};

  // Form lambda E = M (2^k - 1) 2^(e + 6 - k), 40 fraction bits
  always_ff @(posedge clk) begin
    if (step[0]) begin
      decay_product <= (19'(significand) << k) - 19'(significand);
      decay_shift   <= 6'(exponent) + 6'd6 - 6'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      decay_term <= 53'(decay_product) << decay_shift;
    end
  end

  // Issue eps_re^2, eps_re gamma, eps_im gamma, then eps_im^2 + eps_re^2
  // The operands are registered a cycle ahead and the addend joins in the
  // following cycle. The rounding bias of round(p, 9 + s3), 2^(8 + s3) or one
  // less for a negative product, rides in the residual products.
  logic [19:0] operand_a;
  logic [19:0] operand_b;
  logic [40:0] addend;
  logic [40:0] result;
  logic [5:0]  bias_position;
  logic [40:0] bias_below;
  logic [40:0] bias_tie;

  assign bias_position = 6'd8 + 6'(scale_hold);
  assign bias_below    = ~({41{1'b1}} << bias_position);
  assign bias_tie      = 41'd1 << bias_position;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      operand_a <= eps_re_hold;
      operand_b <= eps_re_hold;
    end
    if (step[1]) begin
      operand_a <= eps_re_hold;
      operand_b <= gamma_hold;
    end
    if (step[2]) begin
      operand_a <= eps_im_hold;
      operand_b <= gamma_hold;
    end
    if (step[4]) begin
      operand_a <= eps_im_hold;
      operand_b <= eps_im_hold;
    end
  end

  always_comb begin
    addend = '0;
    if (step[2]) begin
      addend = negative_re ? bias_below : bias_tie;
    end
    if (step[3]) begin
      addend = negative_im ? bias_below : bias_tie;
    end
    if (step[5]) begin
      addend = result;
    end
  end

  mti_multiply_add u_multiply_add (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .addend_a (addend),
    .addend_b (41'd0),
    .result   (result)
  );

  // Take the scale out of the rounded residual and saturate it
  // The biased product fits 40 bits, so bits 40 to 9 hold it after the first
  // nine bits of its rounding shift.
  logic [31:0] residual;
  logic [15:0] saturated;
  logic        overflow;

  assign residual = $signed(result[40:9]) >>> scale_hold;

  always_comb begin
    overflow  = (residual[31:15] != {17{residual[15]}});
    saturated = residual[15:0];
    if (overflow) begin
      saturated = residual[31] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      res_re  <= saturated;
      res_sat <= overflow;
    end
    if (step[7]) begin
      res_im  <= saturated;
      res_sat <= res_sat | overflow;
    end
  end

  // Scale |eps|^2 to 40 fraction bits, (I^2 + Q^2) 2^(16 - 2 s3), cut below bit 0
  // A sum of 2^49 or more saturates E', so the term keeps bits 48 to 0 and a
  // flag for anything above. I^2 + Q^2 is at most 2^39.
  logic [55:0] square_wide;
  logic        square_over;

  assign square_wide = {result[39:0], 16'd0} >> {scale_hold, 1'b0};

  always_comb begin
    case (scale_hold)
      5'd0: square_over = |result[39:33];
      5'd1: square_over = |result[39:35];
      5'd2: square_over = |result[39:37];
      5'd3: square_over = result[39];
      default: square_over = 1'b0;
    endcase
  end

  // Add lambda E in two halves, keeping total[52:6] with any sum of 2^49 or more as bit 52
  // The lower 24 bits are added with the shift, the upper ones from
  // registers in the next cycle, so that neither cycle holds a 50-bit carry.
  logic [24:0] total_low;
  logic [24:0] square_high;
  logic        low_carry;
  logic        square_above;
  logic [25:0] total_high;
  logic [46:0] total_upper;

  assign total_low  = {1'b0, square_wide[23:0]} + {1'b0, decay_term[23:0]};
  assign total_high = {1'b0, square_high} + {1'b0, decay_term[48:24]} + 26'(low_carry);

  always_ff @(posedge clk) begin
    if (step[9]) begin
      total_upper[17:0] <= total_low[23:6];
      low_carry         <= total_low[24];
      square_high       <= square_wide[48:24];
      square_above      <= square_over;
    end
  end

  always_ff @(posedge clk) begin
    if (step[10]) begin
      total_upper[46:18] <= {total_high[25] | square_above | (|decay_term[52:49]), 3'd0, total_high[24:0]};
    end
  end

  // Find the leading one above bit 18, first within groups of eight
  logic [39:0] search;
  logic [4:0]  group_any;
  logic [2:0]  group_position [5];

  assign search = {6'd0, total_upper[46:13]};

  always_ff @(posedge clk) begin
    if (step[11]) begin
      for (int g = 0; g < 5; g++) begin
        group_any[g]      <= |search[8 * g +: 8];
        group_position[g] <= 3'd0;
        for (int i = 0; i < 8; i++) begin
          if (search[8 * g + i]) begin
            group_position[g] <= 3'(i);
          end
        end
      end
    end
  end

  // Select the highest group: leading_one = max(p, 18)
  logic [5:0] leading_one;

  always_ff @(posedge clk) begin
    if (step[12]) begin
      leading_one <= 6'd18;
      for (int g = 0; g < 5; g++) begin
        if (group_any[g]) begin
          leading_one <= 6'd19 + 6'(8 * g) + 6'(group_position[g]);
        end
      end
    end
  end

  // Shift the 13-bit window total[leading_one : leading_one - 12] down, by eights then by ones
  logic [5:0]  window_shift;
  logic [19:0] coarse;
  logic [12:0] window;

  assign window_shift = leading_one - 6'd18;

  always_ff @(posedge clk) begin
    if (step[13]) begin
      coarse <= 20'(total_upper >> {window_shift[5:3], 3'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (step[14]) begin
      window <= 13'(coarse >> window_shift[2:0]);
    end
  end

  // Round the significand into the code and saturate the exponent
  // The hidden bit window[12] is 0 only for a subnormal, whose exponent field
  // is 0, so the code is {exponent field, window[11:1]} + window[0], and a
  // carry out of the mantissa raises the exponent.
  logic [5:0]  exponent_field;
  logic [16:0] code;

  assign exponent_field = window[12] ? leading_one - 6'd17 : 6'd0;
  assign code           = {exponent_field, window[11:1]} + 17'(window[0]);

  always_ff @(posedge clk) begin
    if (step[15]) begin
      energy_out <= code[16] ? 16'hFFFF : code[15:0];
      energy_sat <= code[16];
    end
  end

endmodule
