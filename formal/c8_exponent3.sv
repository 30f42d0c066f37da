// Row 3 exponent load check

module formal_c8
  import formal_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  free_inputs_t          lane_inputs,
  input  logic [6:0][19:0]      row1,
  input  logic [4:0][19:0]      row2,
  input  logic [2:0][19:0]      row3,
  input  logic [4:0]            scale1,
  input  logic [4:0]            scale2,
  input  logic [4:0]            scale3
);

  // Controller and renormalizer as the tile connects them
  logic [5:0]      frame;
  logic [3:0]      slot_run;
  renorm_results_t renorm;

  formal_lane_ctrl u_lane_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .free         (lane_inputs),
    .renorm       (renorm),
    .frame        (frame),
    .frame_last   (),
    .slot_run     (slot_run),
    .sample       (),
    .stage3_start (),
    .stage3_k     (),
    .power_start  ()
  );

  mti_renormalize u_renormalize (
    .clk        (clk),
    .frame      (frame),
    .row1_run   (slot_run[2]),
    .rows_run   (slot_run[3]),
    .row1       (row1),
    .row2       (row2),
    .row3       (row3),
    .scale1     (scale1),
    .scale2     (scale2),
    .scale3     (scale3),
    .part       (renorm.part),
    .row2_shift (renorm.row2_shift),
    .row3_shift (renorm.row3_shift),
    .done       (renorm.done),
    .row1_word  (renorm.row1_word),
    .exponent1  (renorm.exponent1),
    .exponent2  (renorm.exponent2),
    .exponent3  (renorm.exponent3),
    .saturated1 (renorm.saturated1),
    .saturated2 (renorm.saturated2),
    .saturated3 (renorm.saturated3)
  );

  // Mark the power-up cycles and start in reset
  logic started;
  logic settled;

  formal_power_up u_power_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .settled (settled)
  );

  // Hold row 3 and scale 3 as their drivers do
  // Stage 3 hands row 3 on only at the end of frame cycle 40, and the stage
  // scales move only at the end of cycle 63, from the second cycle on. The
  // job drivers.sby proves both on the modules that drive them.
  logic [5:0]       frame_past;
  logic [2:0][19:0] row3_past;
  logic [4:0]       scale3_past;

  always_ff @(posedge clk) begin
    frame_past  <= frame;
    row3_past   <= row3;
    scale3_past <= scale3;
  end

  always_comb begin
    if (settled && frame_past != 6'd40) begin
      assume (row3 == row3_past);
    end
    if (settled && frame_past != 6'd63) begin
      assume (scale3 == scale3_past);
    end
  end

  // Copy exponent3 with its load condition as written, and as mutated
  // The copy must track the register itself, which checks the harness. The
  // mutant C8 loads in every cycle. The self-test mutant loads while row 3 is
  // counted, so it misses the last part.
  logic [4:0] exponent3_copy;
  logic [4:0] exponent3_mutant;
  logic       mutant_load;

`ifdef SELFTEST
  assign mutant_load = u_renormalize.count_row3;
`else
  assign mutant_load = 1'b1;
`endif

  always_ff @(posedge clk) begin
    if (u_renormalize.settle_row3) begin
      exponent3_copy <= u_renormalize.exponent;
    end
    if (mutant_load) begin
      exponent3_mutant <= u_renormalize.exponent;
    end
  end

  // Start both copies from the register's own power-up value
  always_comb begin
    if (!started) begin
      assume (exponent3_copy == renorm.exponent3);
      assume (exponent3_mutant == renorm.exponent3);
    end
  end

  // Check the copy, and the mutant wherever the history write data takes exponent3
  always_comb begin
    if (started) begin
      assert (exponent3_copy == renorm.exponent3);
    end
    if (started && u_lane_ctrl.u_ctrl.fac_write && !u_lane_ctrl.u_ctrl.early_write) begin
      assert (exponent3_mutant == renorm.exponent3);
    end
  end

endmodule
