// Residual and residual power

module mti_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  k_sel,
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
  logic [13:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[12:0], start};
      done <= step[13];
    end
  end

  // Capture the operands and the sign of each residual product
  logic [19:0] eps_re_hold;
  logic [19:0] eps_im_hold;
  logic [19:0] gamma_hold;
  logic [15:0] energy_hold;
  logic [2:0]  k_hold;
  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (start) begin
      eps_re_hold <= eps_re;
      eps_im_hold <= eps_im;
      gamma_hold  <= gamma;
      energy_hold <= energy;
      k_hold      <= 3'd4 + {1'b0, k_sel};
      negative_re <= (eps_re[19] ^ gamma[19]) & (|eps_re) & (|gamma);
      negative_im <= (eps_im[19] ^ gamma[19]) & (|eps_im) & (|gamma);
    end
  end

  // Decode the stored power: E = M * 2^(e - 34)
  logic [11:0] significand;
  logic [4:0]  exponent;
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

  // Form lambda E = M (2^k - 1) 2^(e + 6 - k), 40 fraction bits
  always_ff @(posedge clk) begin
    if (step[0]) begin
      decay_product <= (19'(significand) << k_hold) - 19'(significand);
      decay_shift   <= 6'(exponent) + 6'd6 - 6'(k_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      decay_term <= 53'(decay_product) << decay_shift;
    end
  end

  // Issue eps_re^2, eps_re gamma, eps_im gamma, then eps_im^2 + eps_re^2 + (lambda E >> 12)
  // The operands are registered a cycle ahead and the addends join in the
  // following cycle. The rounding bias of round(p, 11), 1024 or 1023 for a
  // negative product, rides in the residual products, and the sum for E'
  // leaves the unit as bits 52 to 12 of the total.
  logic [19:0] operand_a;
  logic [19:0] operand_b;
  logic [40:0] addend_a;
  logic [40:0] addend_b;
  logic [40:0] result;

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
    addend_a = '0;
    addend_b = '0;
    if (step[2]) begin
      addend_a = negative_re ? 41'd1023 : 41'd1024;
    end
    if (step[3]) begin
      addend_a = negative_im ? 41'd1023 : 41'd1024;
    end
    if (step[5]) begin
      addend_a = result;
      addend_b = decay_term[52:12];
    end
  end

  mti_multiply_add u_multiply_add (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .addend_a (addend_a),
    .addend_b (addend_b),
    .result   (result)
  );

  // Saturate the rounded residual, result bits 40 to 11
  logic [15:0] saturated;
  logic        overflow;

  always_comb begin
    overflow  = (result[40:26] != {15{result[26]}});
    saturated = result[26:11];
    if (overflow) begin
      saturated = result[40] ? 16'h8000 : 16'h7FFF;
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

  // Keep total[52:6] and find the leading one above bit 18, first within groups of eight
  logic [46:0] total_upper;
  logic [39:0] search;
  logic [4:0]  group_any;
  logic [2:0]  group_position [5];

  assign search = {6'd0, result[40:7]};

  always_ff @(posedge clk) begin
    if (step[9]) begin
      total_upper <= {result, decay_term[11:6]};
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
    if (step[10]) begin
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
    if (step[11]) begin
      coarse <= 20'(total_upper >> {window_shift[5:3], 3'd0});
    end
  end

  always_ff @(posedge clk) begin
    if (step[12]) begin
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
    if (step[13]) begin
      energy_out <= code[16] ? 16'hFFFF : code[15:0];
      energy_sat <= code[16];
    end
  end

endmodule
