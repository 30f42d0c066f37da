// Stage scales and row loads

module mti_lane_scale (
  input  logic                  clk,
  input  logic [5:0]            frame,
  input  logic                  frame_last,
  input  logic [2:0]            slot_run,

  // Read data and new sample of the bin in slot 0
  input  logic [112:0]          history,
  input  logic [31:0]           sample,
  input  logic                  factor_load,
  input  logic [111:0]          factor_row1,
  input  logic [127:0]          factor_rows,

  // Stage 1
  output logic [3:0][19:0]      stage1_row_re,
  output logic [3:0][19:0]      stage1_row_im,
  output logic [19:0]           stage1_diag,
  output logic [2:0][19:0]      stage1_elem_re,
  output logic [2:0][19:0]      stage1_elem_im,
  input  logic [2:0][19:0]      stage1_row_out_re,
  input  logic [2:0][19:0]      stage1_row_out_im,
  output logic                  stage1_rescale,

  // Stage 2
  output logic [19:0]           stage2_diag,
  output logic [1:0][19:0]      stage2_elem_re,
  output logic [1:0][19:0]      stage2_elem_im,
  input  logic [1:0][19:0]      stage2_row_out_re,
  input  logic [1:0][19:0]      stage2_row_out_im,
  output logic                  stage2_rescale,

  // Stage 3
  output logic [19:0]           stage3_diag,
  output logic [0:0][19:0]      stage3_elem_re,
  output logic [0:0][19:0]      stage3_elem_im,

  // Rescaled part for the stage whose row rotates
  output logic [19:0]           rescale_part,

  // Scales of the rows written back, s1 of slot 2, s2 and s3 of slot 3
  output logic [4:0]            scale1,
  output logic [4:0]            scale2,
  output logic [4:0]            scale3
);

  // Decode the frame cycles a cycle ahead
  // Slot 0 takes its samples' length in cycle 6 and its scale in cycle 7,
  // rotates its row through the rescaler from cycle 8 and its stored row 1
  // through the loader from cycle 9. Slots 1 and 2 do the same from the rows
  // of stages 1 and 2, which arrive in cycles 15 and 21, so that stages 1, 2
  // and 3 start in cycles 16, 24 and 28. A stage's outgoing row takes its
  // rescaled parts from a register after the rescaler, and so rotates once
  // more than it has parts.
  logic count_samples;
  logic set_sample_scale;
  logic set_load1;
  logic sample_job;
  logic load1_job;
  logic count_row1;
  logic set_row1_scale;
  logic set_load2;
  logic row1_job;
  logic row1_rotate;
  logic load2_job;
  logic count_row2;
  logic set_row2_scale;
  logic set_load3;
  logic row2_rotate;
  logic load3_job;

  always_ff @(posedge clk) begin
    count_samples    <= frame == 6'd5;
    set_sample_scale <= frame == 6'd6;
    set_load1        <= frame == 6'd7;
    sample_job       <= slot_run[0] && frame >= 6'd7 && frame <= 6'd14;
    load1_job        <= slot_run[0] && frame >= 6'd8 && frame <= 6'd14;
    count_row1       <= frame == 6'd14;
    set_row1_scale   <= frame == 6'd15;
    set_load2        <= frame == 6'd16;
    row1_job         <= slot_run[1] && frame >= 6'd16 && frame <= 6'd21;
    row1_rotate      <= slot_run[1] && frame >= 6'd16 && frame <= 6'd22;
    load2_job        <= slot_run[1] && frame >= 6'd17 && frame <= 6'd21;
    count_row2       <= frame == 6'd20;
    set_row2_scale   <= frame == 6'd21;
    set_load3        <= frame == 6'd22;
    row2_rotate      <= slot_run[2] && frame >= 6'd22 && frame <= 6'd26;
    load3_job        <= slot_run[2] && frame >= 6'd23 && frame <= 6'd25;
  end

  // Measure the samples and the rows that stages 1 and 2 hand on
  logic [4:0] sample_length;
  logic [4:0] row1_length;
  logic [4:0] row2_length;
  logic [4:0] sample_bits;
  logic [4:0] row1_bits;
  logic [4:0] row2_bits;

  mti_magnitude #(
    .PARTS (8),
    .WIDTH (16)
  ) u_sample_magnitude (
    .parts  ({sample, history[95:0]}),
    .length (sample_length)
  );

  mti_magnitude #(
    .PARTS (6),
    .WIDTH (20)
  ) u_row1_magnitude (
    .parts  ({stage1_row_out_im[2], stage1_row_out_re[2], stage1_row_out_im[1], stage1_row_out_re[1],
              stage1_row_out_im[0], stage1_row_out_re[0]}),
    .length (row1_length)
  );

  mti_magnitude #(
    .PARTS (4),
    .WIDTH (20)
  ) u_row2_magnitude (
    .parts  ({stage2_row_out_im[1], stage2_row_out_re[1], stage2_row_out_im[0], stage2_row_out_re[0]}),
    .length (row2_length)
  );

  always_ff @(posedge clk) begin
    if (count_samples) begin
      sample_bits <= sample_length;
    end
    if (count_row1) begin
      row1_bits <= row1_length;
    end
    if (count_row2) begin
      row2_bits <= row2_length;
    end
  end

  // Form each stage's scale
  // s1 = min(e1, 20 - n) from the samples, and s(k+1) = max(0, min(e(k+1),
  // sk + 15 - n)) from stage k's row. The step from sk is taken first as
  // max(-sk, min(e(k+1) - sk, 15 - n)), with e(k+1) - sk set as the bin
  // enters the slot, so that the row's length enters last. Each row
  // exponent is read as 31 minus its field, which is the field inverted.
  logic [4:0]        exponent1;
  logic [4:0]        exponent2;
  logic [4:0]        sample_limit;
  logic [4:0]        sample_scale;
  logic signed [6:0] row1_room;
  logic signed [6:0] row2_room;
  logic signed [6:0] row1_ceiling;
  logic signed [6:0] row2_ceiling;
  logic signed [6:0] row1_floor;
  logic signed [6:0] row2_floor;
  logic signed [6:0] row1_step;
  logic signed [6:0] row2_step;
  logic [4:0]        row1_scale;
  logic [4:0]        row2_scale;
  logic [4:0]        scale1_slot0;
  logic [4:0]        scale1_slot1;
  logic [4:0]        scale1_slot2;
  logic [4:0]        scale2_slot1;
  logic [4:0]        scale2_slot2;
  logic [4:0]        scale2_slot3;
  logic [4:0]        scale3_slot2;
  logic [4:0]        scale3_slot3;
  logic [4:0]        exponent3_slot1;

  assign exponent1    = ~history[102:98];
  assign exponent2    = ~history[107:103];
  assign sample_limit = 5'd20 - sample_bits;
  assign sample_scale = (exponent1 < sample_limit) ? exponent1 : sample_limit;
  assign row1_room    = 7'sd15 - 7'(row1_bits);
  assign row2_room    = 7'sd15 - 7'(row2_bits);
  assign row1_floor   = -7'(scale1_slot1);
  assign row2_floor   = -7'(scale2_slot2);

  always_comb begin
    row1_step = (row1_room < row1_ceiling) ? row1_room : row1_ceiling;
    if (row1_step < row1_floor) begin
      row1_step = row1_floor;
    end
    row2_step = (row2_room < row2_ceiling) ? row2_room : row2_ceiling;
    if (row2_step < row2_floor) begin
      row2_step = row2_floor;
    end
  end

  assign row1_scale = 5'(7'(scale1_slot1) + row1_step);
  assign row2_scale = 5'(7'(scale2_slot2) + row2_step);

  always_ff @(posedge clk) begin
    if (set_sample_scale) begin
      scale1_slot0 <= sample_scale;
    end
    if (set_row1_scale) begin
      scale2_slot1 <= row1_scale;
    end
    if (set_row2_scale) begin
      scale3_slot2 <= row2_scale;
    end
  end

  // Move the scales and the row exponents read with their bins
  always_ff @(posedge clk) begin
    if (frame_last) begin
      scale1_slot1    <= scale1_slot0;
      scale1_slot2    <= scale1_slot1;
      scale2_slot2    <= scale2_slot1;
      scale2_slot3    <= scale2_slot2;
      scale3_slot3    <= scale3_slot2;
      exponent3_slot1 <= ~history[112:108];
      row1_ceiling    <= 7'(exponent2) - 7'(scale1_slot0);
      row2_ceiling    <= 7'(exponent3_slot1) - 7'(scale2_slot1);
    end
  end

  assign scale1 = scale1_slot2;
  assign scale2 = scale2_slot3;
  assign scale3 = scale3_slot3;

  // Set the shifts of the next rotation
  // A row moves from scale s to scale s' by round_shift(part, s' - s), and a
  // stored part from exponent e to s by a rounded right shift of e - s. A
  // right shift of 21 or more takes every part to 0, as does a stored part's
  // of 19 or more. A stored row's shift is set a cycle after its stage's
  // scale, as e(k+1) - s(k+1) = (e(k+1) - sk) - s(k+1) + sk.
  logic [4:0]        stored1_step;
  logic [4:0]        stored2_step;
  logic [4:0]        stored3_step;
  logic              rescale_left;
  logic [4:0]        rescale_amount;
  logic [4:0]        load_amount;

  assign stored1_step = exponent1 - scale1_slot0;
  assign stored2_step = 5'(row1_ceiling - 7'(scale2_slot1) + 7'(scale1_slot1));
  assign stored3_step = 5'(row2_ceiling - 7'(scale3_slot2) + 7'(scale2_slot2));

  always_ff @(posedge clk) begin
    if (set_sample_scale) begin
      rescale_left   <= sample_scale >= 5'd5;
      rescale_amount <= (sample_scale >= 5'd5) ? sample_scale - 5'd5 : 5'd5 - sample_scale;
    end else if (set_row1_scale) begin
      rescale_left   <= row1_step > 7'sd0;
      rescale_amount <= (row1_step > 7'sd0) ? 5'(row1_step) : 5'(-row1_step);
    end else if (set_row2_scale) begin
      rescale_left   <= row2_step > 7'sd0;
      rescale_amount <= (row2_step > 7'sd0) ? 5'(row2_step) : ((row2_step < -7'sd21) ? 5'd21 : 5'(-row2_step));
    end
  end

  always_ff @(posedge clk) begin
    if (set_load1) begin
      load_amount <= (stored1_step > 5'd19) ? 5'd19 : stored1_step;
    end else if (set_load2) begin
      load_amount <= (stored2_step > 5'd19) ? 5'd19 : stored2_step;
    end else if (set_load3) begin
      load_amount <= (stored3_step > 5'd19) ? 5'd19 : stored3_step;
    end
  end

  // Rotate a row through the rescaler, head first
  // Slot 0's samples are copied out of the read data first, since the
  // history word is written back later from the same read data.
  logic [127:0] sample_row;
  logic [19:0]  rescale_source;
  logic [19:0]  rescaled;
  logic [19:0]  rescaled_part;

  always_comb begin
    if (sample_job) begin
      rescale_source = {{4{sample_row[15]}}, sample_row[15:0]};
    end else if (row1_job) begin
      rescale_source = stage1_row_out_re[0];
    end else begin
      rescale_source = stage2_row_out_re[0];
    end
  end

  mti_round_shift #(
    .WIDTH      (20),
    .LEFT_BITS  (4),
    .RIGHT_BITS (5)
  ) u_rescaler (
    .value  (rescale_source),
    .left   (rescale_left),
    .amount (rescale_amount),
    .result (rescaled)
  );

  always_ff @(posedge clk) begin
    if (set_sample_scale) begin
      sample_row <= {sample, history[95:0]};
    end else if (sample_job) begin
      sample_row <= {rescaled[15:0], sample_row[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    rescaled_part <= rescaled;
  end

  assign rescale_part   = rescaled_part;
  assign stage1_rescale = row1_rotate;
  assign stage2_rescale = row2_rotate;

  // Hand stage 1 its row, every part at most 2.0 and so within 16 bits
  for (genvar j = 0; j < 4; j++) begin : g_stage1_row
    assign stage1_row_re[j] = {{4{sample_row[32 * j + 15]}}, sample_row[32 * j +: 16]};
    assign stage1_row_im[j] = {{4{sample_row[32 * j + 31]}}, sample_row[32 * j + 16 +: 16]};
  end

  // Hold the stored rows as datapath values, r << 2 in 18 bits
  // Row 1 is taken at the factor pins. Rows 2 and 3 follow their bin from
  // the pin registers.
  logic [6:0][17:0] stored1;
  logic [4:0][17:0] stored2;
  logic [2:0][15:0] raw3;
  logic [2:0][17:0] stored3;
  logic [17:0]      load_source;
  logic [17:0]      loaded;

  always_comb begin
    if (load1_job) begin
      load_source = stored1[0];
    end else if (load2_job) begin
      load_source = stored2[0];
    end else begin
      load_source = stored3[0];
    end
  end

  mti_round_shift #(
    .WIDTH      (18),
    .LEFT_BITS  (1),
    .RIGHT_BITS (5)
  ) u_loader (
    .value  (load_source),
    .left   (1'b0),
    .amount (load_amount),
    .result (loaded)
  );

  always_ff @(posedge clk) begin
    if (factor_load) begin
      for (int p = 0; p < 7; p++) begin
        stored1[p] <= {factor_row1[16 * p +: 16], 2'b00};
      end
    end else if (load1_job) begin
      stored1 <= {loaded, stored1[6:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      for (int p = 0; p < 5; p++) begin
        stored2[p] <= {factor_rows[16 * p +: 16], 2'b00};
      end
    end else if (load2_job) begin
      stored2 <= {loaded, stored2[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      raw3 <= factor_rows[127:80];
      for (int p = 0; p < 3; p++) begin
        stored3[p] <= {raw3[p], 2'b00};
      end
    end else if (load3_job) begin
      stored3 <= {loaded, stored3[2:1]};
    end
  end

  // Hand each stage its stored row
  assign stage1_diag = {{2{stored1[0][17]}}, stored1[0]};
  assign stage2_diag = {{2{stored2[0][17]}}, stored2[0]};
  assign stage3_diag = {{2{stored3[0][17]}}, stored3[0]};

  for (genvar j = 0; j < 3; j++) begin : g_stage1_elem
    assign stage1_elem_re[j] = {{2{stored1[2 * j + 1][17]}}, stored1[2 * j + 1]};
    assign stage1_elem_im[j] = {{2{stored1[2 * j + 2][17]}}, stored1[2 * j + 2]};
  end

  for (genvar j = 0; j < 2; j++) begin : g_stage2_elem
    assign stage2_elem_re[j] = {{2{stored2[2 * j + 1][17]}}, stored2[2 * j + 1]};
    assign stage2_elem_im[j] = {{2{stored2[2 * j + 2][17]}}, stored2[2 * j + 2]};
  end

  assign stage3_elem_re[0] = {{2{stored3[1][17]}}, stored3[1]};
  assign stage3_elem_im[0] = {{2{stored3[2][17]}}, stored3[2]};

endmodule
