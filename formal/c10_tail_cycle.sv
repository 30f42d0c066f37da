// Stage 1 tail event miter

// Start both copies equal, then check a register's equality in every cycle
`define MATCHED(path) \
  if (!started) begin \
    assume (u_original.path == u_mutant.path); \
  end else begin \
    assert (u_original.path == u_mutant.path); \
  end

// Start both copies equal, then check equality where the condition holds
`define MATCHED_WHEN(path, condition) \
  if (!started) begin \
    assume (u_original.path == u_mutant.path); \
  end else if (condition) begin \
    assert (u_original.path == u_mutant.path); \
  end

module formal_c10 (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [1:0]            k_sel,
  input  logic [3:0][19:0]      row_re,
  input  logic [3:0][19:0]      row_im,
  input  logic [19:0]           diag_in,
  input  logic [2:0][19:0]      elem_re,
  input  logic [2:0][19:0]      elem_im,
  input  logic                  rescale_shift,
  input  logic [19:0]           rescale_part
);

  // Original and mutated stage 1 on the same inputs
  // The start, the row and the rescale controls are left free, which covers
  // every timing that the controller and the stage scales can give.
  logic                 original_row_valid;
  logic [2:0][19:0]     original_row_out_re;
  logic [2:0][19:0]     original_row_out_im;
  logic [19:0]          original_gamma_out;
  logic                 original_factor_valid;
  logic [19:0]          original_diag_out;
  logic [2:0][19:0]     original_elem_out_re;
  logic [2:0][19:0]     original_elem_out_im;
  logic                 mutant_row_valid;
  logic [2:0][19:0]     mutant_row_out_re;
  logic [2:0][19:0]     mutant_row_out_im;
  logic [19:0]          mutant_gamma_out;
  logic                 mutant_factor_valid;
  logic [19:0]          mutant_diag_out;
  logic [2:0][19:0]     mutant_elem_out_re;
  logic [2:0][19:0]     mutant_elem_out_im;

  mti_row_stage #(.COLUMNS(3)) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .k_sel         (k_sel),
    .row_re        (row_re),
    .row_im        (row_im),
    .gamma_in      (20'h04000),
    .diag_in       (diag_in),
    .elem_re       (elem_re),
    .elem_im       (elem_im),
    .rescale_shift (rescale_shift),
    .rescale_part  (rescale_part),
    .row_valid     (original_row_valid),
    .row_out_re    (original_row_out_re),
    .row_out_im    (original_row_out_im),
    .gamma_out     (original_gamma_out),
    .factor_valid  (original_factor_valid),
    .diag_out      (original_diag_out),
    .elem_out_re   (original_elem_out_re),
    .elem_out_im   (original_elem_out_im)
  );

  mti_row_stage_mutant #(.COLUMNS(3)) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .k_sel         (k_sel),
    .row_re        (row_re),
    .row_im        (row_im),
    .gamma_in      (20'h04000),
    .diag_in       (diag_in),
    .elem_re       (elem_re),
    .elem_im       (elem_im),
    .rescale_shift (rescale_shift),
    .rescale_part  (rescale_part),
    .row_valid     (mutant_row_valid),
    .row_out_re    (mutant_row_out_re),
    .row_out_im    (mutant_row_out_im),
    .gamma_out     (mutant_gamma_out),
    .factor_valid  (mutant_factor_valid),
    .diag_out      (mutant_diag_out),
    .elem_out_re   (mutant_elem_out_re),
    .elem_out_im   (mutant_elem_out_im)
  );

  // Mark the power-up cycles and start in reset
  logic started;

  formal_power_up u_power_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .settled ()
  );

  // Check every output of the stage
  always_comb begin
    if (started) begin
      assert (original_row_valid == mutant_row_valid);
      assert (original_row_out_re == mutant_row_out_re);
      assert (original_row_out_im == mutant_row_out_im);
      assert (original_gamma_out == mutant_gamma_out);
      assert (original_factor_valid == mutant_factor_valid);
      assert (original_diag_out == mutant_diag_out);
      assert (original_elem_out_re == mutant_elem_out_re);
      assert (original_elem_out_im == mutant_elem_out_im);
    end
  end

  // Tie the cut scaler results of the copies together
  // The scaler is cut in both copies (c10_tail_cycle.sby). Its result and
  // below_zero are registered functions of its operand, operation and k two
  // cycles before, so they are equal wherever those inputs were equal, and
  // in the first two cycles, which start from equal registers.
  logic scaler_inputs_differ_1 = 1'b0;
  logic scaler_inputs_differ_2 = 1'b0;

  always_ff @(posedge clk) begin
    scaler_inputs_differ_1 <= u_original.scale_operand != u_mutant.scale_operand
                              || u_original.scale_operation != u_mutant.scale_operation
                              || u_original.scale_k != u_mutant.scale_k;
    scaler_inputs_differ_2 <= scaler_inputs_differ_1;
  end

  always_comb begin
    if (!scaler_inputs_differ_2) begin
      assume (u_original.scale_result == u_mutant.scale_result);
      assume (u_original.scale_below_zero == u_mutant.scale_below_zero);
    end
  end

  // Check that the event registers agree with the frame count
  // Each is registered from the next cycle's frame state, so it matches the
  // frame count in every cycle after the first. These facts about the
  // original copy, with the matched registers below, make the check
  // inductive.
  logic [5:0] frame;
  logic       running;
  logic       tail;
  logic       zero;

  assign frame   = u_original.frame;
  assign running = u_original.running;
  assign tail    = u_original.tail;
  assign zero    = u_original.zero;

  always_comb begin
    if (started) begin
      assert (!(running && frame == 6'd0));
      assert (!tail || frame <= 6'd16);
      assert (u_original.factor_edge == (tail && frame == 6'd16));
      assert (u_original.turn_begin == (running && frame == 6'd17 && !zero));
      assert (u_original.theta_begin == (running && frame == 6'd35 && !zero));
      assert (u_original.back_begin == (running && frame == 6'd53 && !zero));
      assert (u_original.root_gain_write == (running && frame == 6'd2 && !zero));
      assert (u_original.diag_write == (running && frame == 6'd38));
      assert (u_original.row_edge == (running && frame == 6'd62));
      assert (u_original.word_turn == (frame == 6'd17));
      assert (u_original.word_theta == (frame == 6'd35));
      assert (u_original.late_turn == (frame == 6'd18));
      assert (u_original.late_theta == (frame == 6'd36));
      assert (u_original.pick_vector_x == (running && frame == 6'd36 && !zero));
      assert (u_original.pick_gamma_x == (running && frame == 6'd36 && zero));
      assert (u_original.pick_negate == (running && frame >= 6'd1 && frame <= 6'd6 && u_original.fold));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_event
    always_comb begin
      if (started) begin
        assert (u_original.tail_cycle[i] == (tail && frame == 6'(8 + i)));
`ifndef SELFTEST
        assert (u_mutant.tail_cycle[i] == (frame == 6'(8 + i)));
`endif
        assert (u_original.gain_cycle[i] == (running && frame == 6'(14 + i)));
      end
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_row_event
    always_comb begin
      if (started) begin
        assert (u_original.row_cycle[i] == (running && frame == 6'(56 + i)));
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_column_event
    always_comb begin
      if (started) begin
        assert (u_original.root_write_re[j] == (running && frame == 6'(3 + 2 * j) && !zero));
        assert (u_original.root_write_im[j] == (running && frame == 6'(4 + 2 * j) && !zero));
        assert (u_original.pick_b_x[j] == (running && (frame == 6'(1 + 2 * j) || frame == 6'(54 + 2 * j))));
        assert (u_original.pick_b_y[j] == (running && (frame == 6'(2 + 2 * j) || frame == 6'(55 + 2 * j))));
      end
    end
  end

  // Mark where unit A holds a value that is read later
  // Outside a tail and before the turn load of cycle 16, unit A's parts are
  // overwritten before any read.
  logic a_live;

  assign a_live = tail || (running && frame >= 6'd17);

  // Hold the copies' registers equal, which makes the check inductive
  // Only unit A's parts may differ, and only where nothing reads them. The
  // tail event run is the mutated register.
  always_comb begin
    `MATCHED(frame)
    `MATCHED(running)
    `MATCHED(tail)
    `MATCHED(row_valid)
    `MATCHED(factor_valid)
    `MATCHED(turn_begin)
    `MATCHED(theta_begin)
    `MATCHED(back_begin)
    `MATCHED(root_gain_write)
    `MATCHED(diag_write)
    `MATCHED(row_edge)
    `MATCHED(factor_edge)
    `MATCHED(word_turn)
    `MATCHED(word_theta)
    `MATCHED(late_turn)
    `MATCHED(late_theta)
    `MATCHED(gain_cycle)
    `MATCHED(row_cycle)
    `MATCHED(root_write_re)
    `MATCHED(root_write_im)
    `MATCHED(k_current)
    `MATCHED(zero)
    `MATCHED(k_tail)
    `MATCHED(zero_tail)
    `MATCHED(pick_b_x)
    `MATCHED(pick_b_y)
    `MATCHED(pick_vector_x)
    `MATCHED(pick_gamma_x)
    `MATCHED(pick_negate)
    `MATCHED(operation)
    `MATCHED(operation_k)
    `MATCHED(diag_raw)
    `MATCHED(row_out_re)
    `MATCHED(row_out_im)
    `MATCHED(gamma_out)
    `MATCHED(diag_out)
    `MATCHED(elem_out_re)
    `MATCHED(elem_out_im)
    `MATCHED(u_vector.running)
    `MATCHED(u_vector.second_pass)
    `MATCHED(u_vector.count)
    `MATCHED(u_vector.x)
    `MATCHED(u_vector.y)
    `MATCHED(u_vector.record)
    `MATCHED(u_vector.phi)
    `MATCHED(u_vector.fold)
    `MATCHED(u_gamma.running)
    `MATCHED(u_gamma.count)
    `MATCHED(u_gamma.copy)
    `MATCHED(u_gamma.x)
    `MATCHED(u_gamma.y)
  end

  for (genvar j = 0; j < 3; j++) begin : g_column
    always_comb begin
      `MATCHED(sample_re[j])
      `MATCHED(sample_im[j])
      `MATCHED(g_column[j].u_column_a.running)
      `MATCHED(g_column[j].u_column_a.count)
      `MATCHED(g_column[j].u_column_a.copy)
      `MATCHED_WHEN(g_column[j].u_column_a.x, a_live)
      `MATCHED_WHEN(g_column[j].u_column_a.y, a_live)
      `MATCHED(g_column[j].u_column_b.running)
      `MATCHED(g_column[j].u_column_b.count)
      `MATCHED(g_column[j].u_column_b.copy)
      `MATCHED(g_column[j].u_column_b.x)
      `MATCHED(g_column[j].u_column_b.y)
    end
  end

endmodule
