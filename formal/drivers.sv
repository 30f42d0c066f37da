// Row 3 and scale 3 hold check

module formal_drivers (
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
  input  logic [112:0]          history,
  input  logic                  factor_load,
  input  logic [111:0]          factor_row1,
  input  logic [127:0]          factor_rows,
  input  logic [2:0][19:0]      stage1_row_out_re,
  input  logic [2:0][19:0]      stage1_row_out_im,
  input  logic [1:0][19:0]      stage2_row_out_re,
  input  logic [1:0][19:0]      stage2_row_out_im,
  input  logic [1:0][19:0]      row_re,
  input  logic [1:0][19:0]      row_im,
  input  logic [19:0]           gamma_in,
  input  logic [19:0]           diag_in,
  input  logic [0:0][19:0]      elem_re,
  input  logic [0:0][19:0]      elem_im
);

  // Controller, stage 3 and the stage scales as the tile connects them
  logic [5:0]  frame;
  logic        frame_last;
  logic [3:0]  slot_run;
  logic [31:0] sample;
  logic        stage3_start;
  logic [1:0]  stage3_k;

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
    .sample            (sample),
    .stage1_start      (),
    .stage1_k          (),
    .stage2_start      (),
    .stage2_k          (),
    .stage3_start      (stage3_start),
    .stage3_k          (stage3_k),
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

  logic [19:0]      diag_out;
  logic [0:0][19:0] elem_out_re;
  logic [0:0][19:0] elem_out_im;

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
    .row_out_re    (),
    .row_out_im    (),
    .gamma_out     (),
    .factor_valid  (),
    .diag_out      (diag_out),
    .elem_out_re   (elem_out_re),
    .elem_out_im   (elem_out_im)
  );

  logic [4:0] scale3;

  mti_lane_scale u_scale (
    .clk               (clk),
    .frame             (frame),
    .frame_last        (frame_last),
    .slot_run          (slot_run[2:0]),
    .history           (history),
    .sample            (sample),
    .factor_load       (factor_load),
    .factor_row1       (factor_row1),
    .factor_rows       (factor_rows),
    .stage1_row_re     (),
    .stage1_row_im     (),
    .stage1_diag       (),
    .stage1_elem_re    (),
    .stage1_elem_im    (),
    .stage1_row_out_re (stage1_row_out_re),
    .stage1_row_out_im (stage1_row_out_im),
    .stage1_rescale    (),
    .stage2_diag       (),
    .stage2_elem_re    (),
    .stage2_elem_im    (),
    .stage2_row_out_re (stage2_row_out_re),
    .stage2_row_out_im (stage2_row_out_im),
    .stage2_rescale    (),
    .stage3_diag       (),
    .stage3_elem_re    (),
    .stage3_elem_im    (),
    .rescale_part      (),
    .scale1            (),
    .scale2            (),
    .scale3            (scale3)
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

  // Check that row 3 moves only after frame cycle 40, and scale 3 only after cycle 63
  // These are the assumptions of c8_exponent3.sby on its cut inputs. The
  // self-tests name the cycle before, which must fail.
`ifdef SELFTEST_ROW3
  localparam logic [5:0] ROW3_EDGE  = 6'd39;
`else
  localparam logic [5:0] ROW3_EDGE  = 6'd40;
`endif

`ifdef SELFTEST_SCALE
  localparam logic [5:0] SCALE_EDGE = 6'd62;
`else
  localparam logic [5:0] SCALE_EDGE = 6'd63;
`endif

  logic [2:0][19:0] row3;
  logic [5:0]       frame_past;
  logic [2:0][19:0] row3_past;
  logic [4:0]       scale3_past;

  assign row3 = {elem_out_im[0], elem_out_re[0], diag_out};

  always_ff @(posedge clk) begin
    frame_past  <= frame;
    row3_past   <= row3;
    scale3_past <= scale3;
  end

  always_comb begin
    if (settled && frame_past != ROW3_EDGE) begin
      assert (row3 == row3_past);
    end
    if (settled && frame_past != SCALE_EDGE) begin
      assert (scale3 == scale3_past);
    end
  end

endmodule
