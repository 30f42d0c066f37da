// Lane tile

module mti_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [15:0]  bin_i,
  input  logic [15:0]  bin_q,
  input  logic [6:0]   bin_addr,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_i,
  output logic [15:0]  res_q,
  output logic [15:0]  res_power,
  output logic         fac_req,
  input  logic         fac_gnt,
  output logic         fac_we,
  output logic [6:0]   fac_addr,
  output logic [255:0] fac_wdata,
  input  logic [255:0] fac_rdata,
  output logic         his_req,
  input  logic         his_gnt,
  output logic         his_we,
  output logic [6:0]   his_addr,
  output logic [112:0] his_wdata,
  input  logic [112:0] his_rdata,
  input  logic [1:0]   ctl_k,
  input  logic         ctl_enable,
  output logic         sts_sat,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Synchronize the reset release, bypassed by the reset pin in test mode
  logic reset_sync_n;
  logic rst_n;

  mti_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (reset_sync_n)
  );

  assign rst_n = test_mode ? core_rst_n : reset_sync_n;

  // The chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Register the input pins
  // Row 1 of the factor read data is registered where it is loaded into
  // stage 1, the rest of the word here.
  logic         bin_valid_pin;
  logic [15:0]  bin_i_pin;
  logic [15:0]  bin_q_pin;
  logic [6:0]   bin_addr_pin;
  logic [1:0]   ctl_k_pin;
  logic         ctl_enable_pin;
  logic         res_ready_pin;
  logic         fac_gnt_pin;
  logic         his_gnt_pin;
  logic [255:112] fac_rdata_pin;
  logic [112:0] his_rdata_pin;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bin_valid_pin <= 1'b0;
      res_ready_pin <= 1'b0;
      fac_gnt_pin   <= 1'b0;
      his_gnt_pin   <= 1'b0;
    end else begin
      bin_valid_pin <= bin_valid;
      res_ready_pin <= res_ready;
      fac_gnt_pin   <= fac_gnt;
      his_gnt_pin   <= his_gnt;
    end
  end

  always_ff @(posedge core_clk) begin
    bin_i_pin      <= bin_i;
    bin_q_pin      <= bin_q;
    bin_addr_pin   <= bin_addr;
    ctl_k_pin      <= ctl_k;
    ctl_enable_pin <= ctl_enable;
  end

  // Load read data only in the cycle after a read grant, because the pins carry no data otherwise
  logic fac_we_reg;
  logic his_we_reg;
  logic factor_load;

  assign factor_load = fac_gnt_pin & ~fac_we_reg;

  always_ff @(posedge core_clk) begin
    if (factor_load) begin
      fac_rdata_pin <= fac_rdata[255:112];
    end
    if (his_gnt_pin & ~his_we_reg) begin
      his_rdata_pin <= his_rdata;
    end
  end

  // Controller
  logic                 bin_ready_reg;
  logic                 fac_req_reg;
  logic                 his_req_reg;
  logic                 sts_sat_reg;
  logic [5:0]           frame;
  logic                 frame_last;
  logic [3:0]           slot_run;
  logic [31:0]          sample;
  logic                 stage1_start;
  logic [1:0]           stage1_k;
  logic                 stage2_start;
  logic [1:0]           stage2_k;
  logic                 stage3_start;
  logic [1:0]           stage3_k;
  logic                 power_start;
  logic [1:0]           power_k;
  logic [15:0]          power_energy;
  logic                 power_done;
  logic [15:0]          power_res_re;
  logic [15:0]          power_res_im;
  logic                 power_res_sat;
  logic [15:0]          power_energy_out;
  logic                 power_energy_sat;
  logic [15:0]          renorm_part;
  logic                 renorm_row2_shift;
  logic                 renorm_row3_shift;
  logic                 renorm_done;
  logic [111:0]         renorm_row1_word;
  logic [4:0]           renorm_exponent1;
  logic [4:0]           renorm_exponent2;
  logic [4:0]           renorm_exponent3;
  logic                 renorm_saturated1;
  logic                 renorm_saturated2;
  logic                 renorm_saturated3;
  logic                 result_push;
  logic [15:0]          result_i;
  logic [15:0]          result_q;
  logic [15:0]          result_power;
  logic [2:0]           queue_count;
  logic                 res_valid_reg;

  mti_lane_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .bin_valid          (bin_valid_pin),
    .bin_i              (bin_i_pin),
    .bin_q              (bin_q_pin),
    .bin_addr           (bin_addr_pin),
    .ctl_k              (ctl_k_pin),
    .ctl_enable         (ctl_enable_pin),
    .bin_ready          (bin_ready_reg),
    .fac_req            (fac_req_reg),
    .fac_we             (fac_we_reg),
    .fac_addr           (fac_addr),
    .fac_wdata          (fac_wdata),
    .fac_gnt            (fac_gnt_pin),
    .fac_energy         (fac_rdata_pin[255:240]),
    .his_req            (his_req_reg),
    .his_we             (his_we_reg),
    .his_addr           (his_addr),
    .his_wdata          (his_wdata),
    .his_gnt            (his_gnt_pin),
    .his_rdata          (his_rdata_pin),
    .frame              (frame),
    .frame_last         (frame_last),
    .slot_run           (slot_run),
    .sample             (sample),
    .stage1_start       (stage1_start),
    .stage1_k           (stage1_k),
    .stage2_start       (stage2_start),
    .stage2_k           (stage2_k),
    .stage3_start       (stage3_start),
    .stage3_k           (stage3_k),
    .power_start        (power_start),
    .power_k            (power_k),
    .power_energy       (power_energy),
    .power_done         (power_done),
    .power_res_re       (power_res_re),
    .power_res_im       (power_res_im),
    .power_res_sat      (power_res_sat),
    .power_energy_out   (power_energy_out),
    .power_energy_sat   (power_energy_sat),
    .renorm_part        (renorm_part),
    .renorm_row2_shift  (renorm_row2_shift),
    .renorm_row3_shift  (renorm_row3_shift),
    .renorm_done        (renorm_done),
    .renorm_row1_word   (renorm_row1_word),
    .renorm_exponent1   (renorm_exponent1),
    .renorm_exponent2   (renorm_exponent2),
    .renorm_exponent3   (renorm_exponent3),
    .renorm_saturated1  (renorm_saturated1),
    .renorm_saturated2  (renorm_saturated2),
    .renorm_saturated3  (renorm_saturated3),
    .result_push        (result_push),
    .result_i           (result_i),
    .result_q           (result_q),
    .result_power       (result_power),
    .queue_count        (queue_count),
    .sts_sat            (sts_sat_reg)
  );

  assign fac_we = fac_we_reg;
  assign his_we = his_we_reg;

  // Stage scales, rescaled rows and stored row loads
  logic [3:0][19:0]     stage1_row_re;
  logic [3:0][19:0]     stage1_row_im;
  logic [19:0]          stage1_diag;
  logic [2:0][19:0]     stage1_elem_re;
  logic [2:0][19:0]     stage1_elem_im;
  logic                 stage1_rescale;
  logic [19:0]          stage2_diag;
  logic [1:0][19:0]     stage2_elem_re;
  logic [1:0][19:0]     stage2_elem_im;
  logic                 stage2_rescale;
  logic [19:0]          stage3_diag;
  logic [0:0][19:0]     stage3_elem_re;
  logic [0:0][19:0]     stage3_elem_im;
  logic [19:0]          rescale_part;
  logic [4:0]           scale1;
  logic [4:0]           scale2;
  logic [4:0]           scale3;
  logic                 stage1_row_valid;
  logic [2:0][19:0]     stage1_row_out_re;
  logic [2:0][19:0]     stage1_row_out_im;
  logic [19:0]          stage1_gamma_out;
  logic                 stage1_factor_valid;
  logic [19:0]          stage1_diag_out;
  logic [2:0][19:0]     stage1_elem_out_re;
  logic [2:0][19:0]     stage1_elem_out_im;
  logic                 stage2_row_valid;
  logic [1:0][19:0]     stage2_row_out_re;
  logic [1:0][19:0]     stage2_row_out_im;
  logic [19:0]          stage2_gamma_out;
  logic                 stage2_factor_valid;
  logic [19:0]          stage2_diag_out;
  logic [1:0][19:0]     stage2_elem_out_re;
  logic [1:0][19:0]     stage2_elem_out_im;
  logic                 stage3_row_valid;
  logic [0:0][19:0]     stage3_row_out_re;
  logic [0:0][19:0]     stage3_row_out_im;
  logic [19:0]          stage3_gamma_out;
  logic                 stage3_factor_valid;
  logic [19:0]          stage3_diag_out;
  logic [0:0][19:0]     stage3_elem_out_re;
  logic [0:0][19:0]     stage3_elem_out_im;

  mti_lane_scale u_scale (
    .clk               (core_clk),
    .frame             (frame),
    .frame_last        (frame_last),
    .slot_run          (slot_run[2:0]),
    .history           (his_rdata_pin),
    .sample            (sample),
    .factor_load       (factor_load),
    .factor_row1       (fac_rdata[111:0]),
    .factor_rows       (fac_rdata_pin[239:112]),
    .stage1_row_re     (stage1_row_re),
    .stage1_row_im     (stage1_row_im),
    .stage1_diag       (stage1_diag),
    .stage1_elem_re    (stage1_elem_re),
    .stage1_elem_im    (stage1_elem_im),
    .stage1_row_out_re (stage1_row_out_re),
    .stage1_row_out_im (stage1_row_out_im),
    .stage1_rescale    (stage1_rescale),
    .stage2_diag       (stage2_diag),
    .stage2_elem_re    (stage2_elem_re),
    .stage2_elem_im    (stage2_elem_im),
    .stage2_row_out_re (stage2_row_out_re),
    .stage2_row_out_im (stage2_row_out_im),
    .stage2_rescale    (stage2_rescale),
    .stage3_diag       (stage3_diag),
    .stage3_elem_re    (stage3_elem_re),
    .stage3_elem_im    (stage3_elem_im),
    .rescale_part      (rescale_part),
    .scale1            (scale1),
    .scale2            (scale2),
    .scale3            (scale3)
  );

  // Row stages
  mti_row_stage #(.COLUMNS(3)) u_stage_1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (stage1_start),
    .k_sel         (stage1_k),
    .row_re        (stage1_row_re),
    .row_im        (stage1_row_im),
    .gamma_in      (20'h04000),
    .diag_in       (stage1_diag),
    .elem_re       (stage1_elem_re),
    .elem_im       (stage1_elem_im),
    .rescale_shift (stage1_rescale),
    .rescale_part  (rescale_part),
    .row_valid     (stage1_row_valid),
    .row_out_re    (stage1_row_out_re),
    .row_out_im    (stage1_row_out_im),
    .gamma_out     (stage1_gamma_out),
    .factor_valid  (stage1_factor_valid),
    .diag_out      (stage1_diag_out),
    .elem_out_re   (stage1_elem_out_re),
    .elem_out_im   (stage1_elem_out_im)
  );

  mti_row_stage #(.COLUMNS(2)) u_stage_2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (stage2_start),
    .k_sel         (stage2_k),
    .row_re        (stage1_row_out_re),
    .row_im        (stage1_row_out_im),
    .gamma_in      (stage1_gamma_out),
    .diag_in       (stage2_diag),
    .elem_re       (stage2_elem_re),
    .elem_im       (stage2_elem_im),
    .rescale_shift (stage2_rescale),
    .rescale_part  (rescale_part),
    .row_valid     (stage2_row_valid),
    .row_out_re    (stage2_row_out_re),
    .row_out_im    (stage2_row_out_im),
    .gamma_out     (stage2_gamma_out),
    .factor_valid  (stage2_factor_valid),
    .diag_out      (stage2_diag_out),
    .elem_out_re   (stage2_elem_out_re),
    .elem_out_im   (stage2_elem_out_im)
  );

  mti_row_stage #(.COLUMNS(1)) u_stage_3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (stage3_start),
    .k_sel         (stage3_k),
    .row_re        (stage2_row_out_re),
    .row_im        (stage2_row_out_im),
    .gamma_in      (stage2_gamma_out),
    .diag_in       (stage3_diag),
    .elem_re       (stage3_elem_re),
    .elem_im       (stage3_elem_im),
    .rescale_shift (1'b0),
    .rescale_part  (20'd0),
    .row_valid     (stage3_row_valid),
    .row_out_re    (stage3_row_out_re),
    .row_out_im    (stage3_row_out_im),
    .gamma_out     (stage3_gamma_out),
    .factor_valid  (stage3_factor_valid),
    .diag_out      (stage3_diag_out),
    .elem_out_re   (stage3_elem_out_re),
    .elem_out_im   (stage3_elem_out_im)
  );

  // Renormalize the new rows
  mti_renormalize u_renormalize (
    .clk        (core_clk),
    .frame      (frame),
    .row1_run   (slot_run[2]),
    .rows_run   (slot_run[3]),
    .row1       ({stage1_elem_out_im[2], stage1_elem_out_re[2], stage1_elem_out_im[1], stage1_elem_out_re[1],
                  stage1_elem_out_im[0], stage1_elem_out_re[0], stage1_diag_out}),
    .row2       ({stage2_elem_out_im[1], stage2_elem_out_re[1], stage2_elem_out_im[0], stage2_elem_out_re[0],
                  stage2_diag_out}),
    .row3       ({stage3_elem_out_im[0], stage3_elem_out_re[0], stage3_diag_out}),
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

  // Residual power unit
  mti_power u_power (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (power_start),
    .k_sel      (power_k),
    .scale      (scale3),
    .eps_re     (stage3_row_out_re[0]),
    .eps_im     (stage3_row_out_im[0]),
    .gamma      (stage3_gamma_out),
    .energy     (power_energy),
    .done       (power_done),
    .res_re     (power_res_re),
    .res_im     (power_res_im),
    .res_sat    (power_res_sat),
    .energy_out (power_energy_out),
    .energy_sat (power_energy_sat)
  );

  // Result queue
  mti_result_queue u_result_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push       (result_push),
    .push_i     (result_i),
    .push_q     (result_q),
    .push_power (result_power),
    .pop        (res_ready_pin),
    .res_valid  (res_valid_reg),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_power  (res_power),
    .count      (queue_count)
  );

  // Drop the handshakes and strobes in the cycle in which reset is asserted
  assign bin_ready = bin_ready_reg & rst_n;
  assign res_valid = res_valid_reg & rst_n;
  assign fac_req   = fac_req_reg & rst_n;
  assign his_req   = his_req_reg & rst_n;
  assign sts_sat   = sts_sat_reg & rst_n;

endmodule
