// Stage 3 outgoing row load check

module formal_c7
  import formal_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  free_inputs_t          lane_inputs,
  input  renorm_results_t       renorm,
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

  formal_lane_ctrl u_lane_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .free         (lane_inputs),
    .renorm       (renorm),
    .frame        (),
    .frame_last   (),
    .slot_run     (),
    .sample       (),
    .stage3_start (stage3_start),
    .stage3_k     (stage3_k),
    .power_start  (power_start)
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

  // Mark the power-up cycles and start in reset
  logic started;

  formal_power_up u_power_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .settled ()
  );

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
