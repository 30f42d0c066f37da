// Stage 3 outgoing row load check

module formal_c7 (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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
  input  logic [15:0]           renorm_part,
  input  logic                  renorm_row2_shift,
  input  logic                  renorm_row3_shift,
  input  logic                  renorm_done,
  input  logic [111:0]          renorm_row1_word,
  input  logic [4:0]            renorm_exponent1,
  input  logic [4:0]            renorm_exponent2,
  input  logic [4:0]            renorm_exponent3,
  input  logic                  renorm_saturated1,
  input  logic                  renorm_saturated2,
  input  logic                  renorm_saturated3,
  input  logic [2:0]            queue_count,
  input  logic [1:0][19:0]      row_re,
  input  logic [1:0][19:0]      row_im,
  input  logic [19:0]           gamma_in,
  input  logic [19:0]           diag_in,
  input  logic [0:0][19:0]      elem_re,
  input  logic [0:0][19:0]      elem_im
);

  // Controller and stage 3 as the tile connects them
  logic        stage3_start;
  logic [1:0]  stage3_k;
  logic        power_start;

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
    .frame             (),
    .frame_last        (),
    .slot_run          (),
    .sample            (),
    .stage1_start      (),
    .stage1_k          (),
    .stage2_start      (),
    .stage2_k          (),
    .stage3_start      (stage3_start),
    .stage3_k          (stage3_k),
    .power_start       (power_start),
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

  logic [0:0][19:0] row_out_re;
  logic [0:0][19:0] row_out_im;

  mti_row_stage #(.COLUMNS(1)) u_stage_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (stage3_start),
    .k_sel         (stage3_k),
    .row_re        (row_re),
    .row_im        (row_im),
    .gamma_in      (gamma_in),
    .diag_in       (diag_in),
    .elem_re       (elem_re),
    .elem_im       (elem_im),
    .rescale_shift (1'b0),
    .rescale_part  (20'd0),
    .row_valid     (),
    .row_out_re    (row_out_re),
    .row_out_im    (row_out_im),
    .gamma_out     (),
    .factor_valid  (),
    .diag_out      (),
    .elem_out_re   (),
    .elem_out_im   ()
  );

  // Mark the cycles after the first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset, as the tile does at power-up
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Copy the outgoing row part with its load condition as written, and as mutated
  // Stage 3's rescale_shift is tied to 0 in the tile, so only the row edge
  // branch loads. C7 inverts the row edge in row_out_re's load. The
  // self-test does the same to row_out_im, which the top bench catches.
  logic [19:0] part_copy;
  logic [19:0] part_mutant;
  logic [19:0] part_source;
  logic [19:0] part_register;

`ifdef SELFTEST
  assign part_source   = u_stage_3.zero ? u_stage_3.sample_im[0] : u_stage_3.b_y[0];
  assign part_register = row_out_im[0];
`else
  assign part_source   = u_stage_3.zero ? u_stage_3.sample_re[0] : u_stage_3.b_x[0];
  assign part_register = row_out_re[0];
`endif

  always_ff @(posedge clk) begin
    if (u_stage_3.row_edge) begin
      part_copy <= part_source;
    end
    if (!u_stage_3.row_edge) begin
      part_mutant <= part_source;
    end
  end

  // Start both copies from the register's own power-up value
  always_comb begin
    if (!started) begin
      assume (part_copy == part_register);
      assume (part_mutant == part_register);
    end
  end

  // Check the copy, and the mutant wherever the power unit latches the row
  always_comb begin
    if (started) begin
      assert (part_copy == part_register);
    end
    if (started && power_start) begin
      assert (part_mutant == part_register);
    end
  end

endmodule
