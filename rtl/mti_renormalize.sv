// Row renormalization

module mti_renormalize (
  input  logic              clk,
  input  logic [5:0]        frame,
  input  logic              row1_run,
  input  logic              rows_run,

  // New factor rows in the datapath and the scales of their stages
  input  logic [6:0][19:0]  row1,
  input  logic [4:0][19:0]  row2,
  input  logic [2:0][19:0]  row3,
  input  logic [4:0]        scale1,
  input  logic [4:0]        scale2,
  input  logic [4:0]        scale3,

  // Renormalized parts, one per cycle, diagonal first
  output logic [15:0]       part,
  output logic              row2_shift,
  output logic              row3_shift,
  output logic              done,

  // Row 1 of the bin in slot 2, exponents and saturation of every row
  output logic [111:0]      row1_word,
  output logic [4:0]        exponent1,
  output logic [4:0]        exponent2,
  output logic [4:0]        exponent3,
  output logic              saturated1,
  output logic              saturated2,
  output logic              saturated3
);

  // Decode the frame cycles a cycle ahead
  // Each row is read twice, once for its length and once to shift it. A
  // part is selected in one cycle and measured or shifted in the next, and
  // a shifted part is saturated into its row in the cycle after. The row's
  // exponent is set as its last part is measured. Row 1 of slot 2 is
  // selected from cycle 1, row 2 of slot 3 from cycle 16, and row 3 of slot
  // 3 from cycle 41, as soon as stage 3 has handed it on.
  logic count_row1;
  logic write_row1;
  logic count_row2;
  logic write_row2;
  logic count_row3;
  logic write_row3;
  logic count_last;

  always_ff @(posedge clk) begin
    count_row1 <= row1_run && frame <= 6'd6;
    write_row1 <= row1_run && frame >= 6'd7 && frame <= 6'd13;
    count_row2 <= rows_run && frame >= 6'd15 && frame <= 6'd19;
    write_row2 <= rows_run && frame >= 6'd20 && frame <= 6'd24;
    count_row3 <= rows_run && frame >= 6'd40 && frame <= 6'd42;
    write_row3 <= rows_run && frame >= 6'd43 && frame <= 6'd45;
    count_last <= frame == 6'd6 || frame == 6'd19 || frame == 6'd42;
  end

  // Step through the parts of the row, once for each pass
  logic [2:0]  index;
  logic [19:0] source;

  always_ff @(posedge clk) begin
    if (count_last || !(count_row1 || count_row2 || count_row3 || write_row1 || write_row2 || write_row3)) begin
      index <= 3'd0;
    end else begin
      index <= index + 3'd1;
    end
  end

  always_comb begin
    source = '0;
    for (int p = 0; p < 7; p++) begin
      if ((count_row1 || write_row1) && index == 3'(p)) begin
        source = row1[p];
      end
    end
    for (int p = 0; p < 5; p++) begin
      if ((count_row2 || write_row2) && index == 3'(p)) begin
        source = row2[p];
      end
    end
    for (int p = 0; p < 3; p++) begin
      if ((count_row3 || write_row3) && index == 3'(p)) begin
        source = row3[p];
      end
    end
  end

  // Register the selected part and its use
  logic [19:0] part_in;
  logic        counting;
  logic        first;
  logic        settle_row1;
  logic        settle_row2;
  logic        settle_row3;
  logic        shifting_row1;
  logic        shifting_row2;
  logic        shifting_row3;
  logic        writing_row1;
  logic        writing_row2;
  logic        writing_row3;
  logic        last_row3;

  always_ff @(posedge clk) begin
    part_in       <= source;
    counting      <= count_row1 | count_row2 | count_row3;
    first         <= (count_row1 | count_row2 | count_row3) && index == 3'd0;
    settle_row1   <= count_row1 && count_last;
    settle_row2   <= count_row2 && count_last;
    settle_row3   <= count_row3 && count_last;
    shifting_row1 <= write_row1;
    shifting_row2 <= write_row2;
    shifting_row3 <= write_row3;
    writing_row1  <= shifting_row1;
    writing_row2  <= shifting_row2;
    writing_row3  <= shifting_row3;
    last_row3     <= write_row3 && index == 3'd2;
    done          <= last_row3;
  end

  // Gather the one's complement magnitudes of the row
  logic [18:0] combined;
  logic [18:0] combined_next;

  assign combined_next = (first ? 19'd0 : combined) | (part_in[18:0] ^ {19{part_in[19]}});

  always_ff @(posedge clk) begin
    if (counting) begin
      combined <= combined_next;
    end
  end

  // Place the row's largest part in [2, 4] of Q4.12
  // e' = max(0, min(31, s + 16 - n)), and the parts are written back as
  // sat16(round_shift(v, e' - s - 2)). Between the clamps the shift is
  // 14 - n whatever the scale, so the length enters last. The shift lies in
  // -5 to 14: e' = 0 needs s below 4, and e' = 31 needs s above 15.
  logic [4:0]        length;
  logic [4:0]        scale;
  logic [5:0]        scale_top;
  logic [5:0]        scale_bottom;
  logic [4:0]        exponent;
  logic signed [6:0] step;
  logic              shift_left;
  logic [3:0]        shift_amount;

  mti_magnitude #(
    .PARTS (1),
    .WIDTH (20)
  ) u_length (
    .parts  ({1'b0, combined_next}),
    .length (length)
  );

  always_comb begin
    if (settle_row1) begin
      scale = scale1;
    end else if (settle_row2) begin
      scale = scale2;
    end else begin
      scale = scale3;
    end
  end

  assign scale_top    = 6'(scale) + 6'd16;
  assign scale_bottom = 6'(scale) - 6'd15;

  always_comb begin
    if (6'(length) > scale_top) begin
      exponent = 5'd0;
      step     = -7'(scale) - 7'sd2;
    end else if (scale >= 5'd16 && 6'(length) < scale_bottom) begin
      exponent = 5'd31;
      step     = 7'sd29 - 7'(scale);
    end else begin
      exponent = 5'(scale_top - 6'(length));
      step     = 7'sd14 - 7'(length);
    end
  end

  always_ff @(posedge clk) begin
    if (settle_row1 || settle_row2 || settle_row3) begin
      shift_left   <= step > 7'sd0;
      shift_amount <= (step > 7'sd0) ? 4'(step) : 4'(-step);
    end
  end

  always_ff @(posedge clk) begin
    if (settle_row1) begin
      exponent1 <= exponent;
    end
    if (settle_row2) begin
      exponent2 <= exponent;
    end
    if (settle_row3) begin
      exponent3 <= exponent;
    end
  end

  // Shift each part, then saturate it to 16 bits
  logic [19:0] shifted;
  logic [19:0] shifted_part;
  logic        overflow;

  mti_round_shift #(
    .WIDTH      (20),
    .LEFT_BITS  (4),
    .RIGHT_BITS (4)
  ) u_shifter (
    .value  (part_in),
    .left   (shift_left),
    .amount (shift_amount),
    .result (shifted)
  );

  always_ff @(posedge clk) begin
    shifted_part <= shifted;
  end

  always_comb begin
    overflow = (shifted_part[19:15] != {5{shifted_part[15]}});
    part     = shifted_part[15:0];
    if (overflow) begin
      part = shifted_part[19] ? 16'h8000 : 16'h7FFF;
    end
  end

  // Collect row 1 and every row's saturation
  always_ff @(posedge clk) begin
    if (writing_row1) begin
      row1_word <= {part, row1_word[111:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (settle_row1) begin
      saturated1 <= 1'b0;
    end else if (writing_row1) begin
      saturated1 <= saturated1 | overflow;
    end
    if (settle_row2) begin
      saturated2 <= 1'b0;
    end else if (writing_row2) begin
      saturated2 <= saturated2 | overflow;
    end
    if (settle_row3) begin
      saturated3 <= 1'b0;
    end else if (writing_row3) begin
      saturated3 <= saturated3 | overflow;
    end
  end

  assign row2_shift = writing_row2;
  assign row3_shift = writing_row3;

endmodule
