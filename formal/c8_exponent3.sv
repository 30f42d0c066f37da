// Row 3 exponent load check

module formal_c8 (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bin_valid,
  input  logic [15:0]           bin_i,
  input  logic [15:0]           bin_q,
  input  logic [6:0]            bin_addr,
  input  logic [1:0]            ctl_k,
  input  logic                  ctl_enable,
  input  logic                  fac_gnt,
  input  logic [15:0]           fac_energy,
  input  logic                  his_gnt,
  input  logic [112:0]          his_rdata,
  input  logic                  power_done,
  input  logic [15:0]           power_res_re,
  input  logic [15:0]           power_res_im,
  input  logic                  power_res_sat,
  input  logic [15:0]           power_energy_out,
  input  logic                  power_energy_sat,
  input  logic [2:0]            queue_count,
  input  logic [6:0][19:0]      row1,
  input  logic [4:0][19:0]      row2,
  input  logic [2:0][19:0]      row3,
  input  logic [4:0]            scale1,
  input  logic [4:0]            scale2,
  input  logic [4:0]            scale3
);

  // Controller and renormalizer as the tile connects them
  logic [5:0]   frame;
  logic         frame_last;
  logic [3:0]   slot_run;
  logic [15:0]  renorm_part;
  logic         renorm_row2_shift;
  logic         renorm_row3_shift;
  logic         renorm_done;
  logic [111:0] renorm_row1_word;
  logic [4:0]   renorm_exponent1;
  logic [4:0]   renorm_exponent2;
  logic [4:0]   renorm_exponent3;
  logic         renorm_saturated1;
  logic         renorm_saturated2;
  logic         renorm_saturated3;

  mti_lane_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .bin_valid         (bin_valid),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .bin_addr          (bin_addr),
    .ctl_k             (ctl_k),
    .ctl_enable        (ctl_enable),
    .bin_ready         (),
    .fac_req           (),
    .fac_we            (),
    .fac_addr          (),
    .fac_wdata         (),
    .fac_gnt           (fac_gnt),
    .fac_energy        (fac_energy),
    .his_req           (),
    .his_we            (),
    .his_addr          (),
    .his_wdata         (),
    .his_gnt           (his_gnt),
    .his_rdata         (his_rdata),
    .frame             (frame),
    .frame_last        (frame_last),
    .slot_run          (slot_run),
    .sample            (),
    .stage1_start      (),
    .stage1_k          (),
    .stage2_start      (),
    .stage2_k          (),
    .stage3_start      (),
    .stage3_k          (),
    .power_start       (),
    .power_k           (),
    .power_energy      (),
    .power_done        (power_done),
    .power_res_re      (power_res_re),
    .power_res_im      (power_res_im),
    .power_res_sat     (power_res_sat),
    .power_energy_out  (power_energy_out),
    .power_energy_sat  (power_energy_sat),
    .renorm_part       (renorm_part),
    .renorm_row2_shift (renorm_row2_shift),
    .renorm_row3_shift (renorm_row3_shift),
    .renorm_done       (renorm_done),
    .renorm_row1_word  (renorm_row1_word),
    .renorm_exponent1  (renorm_exponent1),
    .renorm_exponent2  (renorm_exponent2),
    .renorm_exponent3  (renorm_exponent3),
    .renorm_saturated1 (renorm_saturated1),
    .renorm_saturated2 (renorm_saturated2),
    .renorm_saturated3 (renorm_saturated3),
    .result_push       (),
    .result_i          (),
    .result_q          (),
    .result_power      (),
    .queue_count       (queue_count),
    .sts_sat           ()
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
    .part       (renorm_part),
    .row2_shift (renorm_row2_shift),
    .row3_shift (renorm_row3_shift),
    .done       (renorm_done),
    .row1_word  (renorm_row1_word),
    .exponent1  (renorm_exponent1),
    .exponent2  (renorm_exponent2),
    .exponent3  (renorm_exponent3),
    .saturated1 (renorm_saturated1),
    .saturated2 (renorm_saturated2),
    .saturated3 (renorm_saturated3)
  );

  // Mark the cycles after the first, and after the second
  // Registers that the reset clears may load anything in the first cycle.
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // Start in reset, as the tile does at power-up
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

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
      assume (exponent3_copy == renorm_exponent3);
      assume (exponent3_mutant == renorm_exponent3);
    end
  end

  // Check the copy, and the mutant wherever the history write data takes exponent3
  always_comb begin
    if (started) begin
      assert (exponent3_copy == renorm_exponent3);
    end
    if (started && u_ctrl.fac_write && !u_ctrl.early_write) begin
      assert (exponent3_mutant == renorm_exponent3);
    end
  end

endmodule
