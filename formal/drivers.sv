// Row 3 and scale 3 hold check

module formal_drivers
  import formal_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  free_inputs_t          lane_inputs,
  input  renorm_results_t       renorm,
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

  formal_lane_ctrl u_lane_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .free         (lane_inputs),
    .renorm       (renorm),
    .frame        (frame),
    .frame_last   (frame_last),
    .slot_run     (slot_run),
    .sample       (sample),
    .stage3_start (stage3_start),
    .stage3_k     (stage3_k),
    .power_start  ()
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

  // Mark the power-up cycles and start in reset
  logic settled;

  formal_power_up u_power_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (),
    .settled (settled)
  );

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
