// Row stage

module mti_row_stage #(
  parameter int COLUMNS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [1:0]               k_sel,
  input  logic [COLUMNS:0][19:0]   row_re,
  input  logic [COLUMNS:0][19:0]   row_im,
  input  logic [19:0]              gamma_in,
  input  logic [19:0]              diag_in,
  input  logic [COLUMNS-1:0][19:0] elem_re,
  input  logic [COLUMNS-1:0][19:0] elem_im,
  input  logic                     rescale_shift,
  input  logic [19:0]              rescale_part,
  output logic                     row_valid,
  output logic [COLUMNS-1:0][19:0] row_out_re,
  output logic [COLUMNS-1:0][19:0] row_out_im,
  output logic [19:0]              gamma_out,
  output logic                     factor_valid,
  output logic [19:0]              diag_out,
  output logic [COLUMNS-1:0][19:0] elem_out_re,
  output logic [COLUMNS-1:0][19:0] elem_out_im
);

  // Scaler operations
  localparam logic [2:0] OP_ROOT      = 3'd0;
  localparam logic [2:0] OP_ROOT_GAIN = 3'd1;
  localparam logic [2:0] OP_GAIN      = 3'd2;
  localparam logic [2:0] OP_INV_GAIN  = 3'd3;
  localparam logic [2:0] OP_INV_GAIN2 = 3'd4;
  localparam logic [2:0] OP_INV_GAIN3 = 3'd5;
  localparam logic [2:0] OP_DIAG      = 3'd6;

  // Stage cycles
  localparam logic [5:0] ROOT_GAIN_WRITE = 6'd2;
  localparam logic [5:0] TURN_LOAD       = 6'd16;
  localparam logic [5:0] TURN_BEGIN      = 6'd17;
  localparam logic [5:0] THETA_BEGIN     = 6'd35;
  localparam logic [5:0] DIAG_SLOT       = 6'd36;
  localparam logic [5:0] DIAG_WRITE      = 6'd38;
  localparam logic [5:0] BACK_BEGIN      = 6'd53;
  localparam logic [5:0] GAMMA_SLOT      = 6'(54 + 2 * COLUMNS);
  localparam logic [5:0] ROW_EDGE        = 6'(56 + 2 * COLUMNS);
  localparam logic [5:0] FACTOR_EDGE     = 6'(10 + 2 * COLUMNS);

  // Frame and bin state
  logic [5:0]  frame;
  logic        running;
  logic        tail;
  logic        zero;
  logic        zero_tail;
  logic [1:0]  k_current;
  logic [1:0]  k_tail;
  logic [19:0] sample_re [0:COLUMNS-1];
  logic [19:0] sample_im [0:COLUMNS-1];
  logic [19:0] diag_raw;

  // Next cycle's state
  logic [5:0]  frame_next;
  logic        running_next;
  logic        tail_next;
  logic        zero_next;
  logic [1:0]  k_next;
  logic        fold_next;
  logic        sample_zero;

  // Stage events, registered a cycle ahead
  logic pair_load;
  logic turn_load;
  logic turn_begin;
  logic theta_begin;
  logic back_begin;
  logic root_gain_write;
  logic diag_write;
  logic row_edge;
  logic factor_edge;
  logic word_turn;
  logic word_theta;
  logic late_turn;
  logic late_theta;

  // Event runs, one register per frame cycle
  // The column events and the selects below are taps of the tail run from
  // cycle 8, the gain run from cycle 14 and the row run from cycle 56. Where
  // two of them fell in one cycle, synthesis merged their registers, which
  // sign-off's comparison with the RTL could not pair (run 028).
  logic [2*COLUMNS+1:0] tail_cycle;
  logic [2*COLUMNS+1:0] gain_cycle;
  logic [2*COLUMNS-1:0] row_cycle;

  // Column events, registered a cycle ahead
  logic [COLUMNS-1:0] root_write_re;
  logic [COLUMNS-1:0] root_write_im;
  logic [COLUMNS-1:0] tail_write_re;
  logic [COLUMNS-1:0] tail_write_im;
  logic [COLUMNS-1:0] gain_write_re;
  logic [COLUMNS-1:0] gain_write_im;
  logic [COLUMNS-1:0] row_write_re;
  logic [COLUMNS-1:0] row_write_im;

  // Scaler operand selects, one-hot, registered a cycle ahead
  logic [COLUMNS-1:0] pick_b_x;
  logic [COLUMNS-1:0] pick_b_y;
  logic [COLUMNS-1:0] pick_a_x;
  logic [COLUMNS-1:0] pick_a_y;
  logic [COLUMNS-1:0] pick_sample_re;
  logic [COLUMNS-1:0] pick_sample_im;
  logic               pick_vector_x;
  logic               pick_gamma_x;
  logic               pick_gamma_y;
  logic               pick_negate;
  logic [2:0]         operation_next;
  logic [1:0]         scale_k_next;
  logic [2:0]         operation;
  logic [1:0]         operation_k;

  // Vectoring and gamma units
  logic [19:0] vector_x;
  logic [17:0] record;
  logic [17:0] phi;
  logic        fold;
  logic        gamma_load_x;
  logic [19:0] gamma_x_load;
  logic [19:0] gamma_x;
  logic [19:0] gamma_y;
  logic [19:0] gamma_y_iteration;
  logic        gamma_direction;

  // Column units
  logic [19:0] a_x [0:COLUMNS-1];
  logic [19:0] a_y [0:COLUMNS-1];
  logic [19:0] a_y_iteration [0:COLUMNS-1];
  logic        a_direction [0:COLUMNS-1];
  logic [19:0] b_x [0:COLUMNS-1];
  logic [19:0] b_y [0:COLUMNS-1];
  logic [19:0] b_y_iteration [0:COLUMNS-1];
  logic        b_direction [0:COLUMNS-1];

  // Sign word bus
  logic [16:0] sign_word;
  logic        sign_late;

  // Scaler
  logic [19:0] picked_operand;
  logic [19:0] signed_operand;
  logic [19:0] scale_operand;
  logic [2:0]  scale_operation;
  logic [1:0]  scale_k;
  logic [19:0] scale_result;
  logic        scale_below_zero;

  // Form the small addend that makes x, inverted when folded, into the theta
  // pass's last iteration x + t (y >>> 17), negated when folded, in one adder
  function automatic logic [19:0] back_offset(input logic [2:0] top, input logic turn, input logic negate);
    logic       invert;
    logic [3:0] term;
    logic [3:0] offset;
    invert      = negate ^ turn;
    term        = {top[2], top} ^ {4{invert}};
    offset      = term + {3'd0, negate} + {3'd0, invert};
    back_offset = {{16{offset[3]}}, offset};
  endfunction

  // Look one cycle ahead
  // The previous bin's tail runs in the first cycles of the next frame,
  // whether or not a new bin starts in it.
  assign sample_zero  = (row_re[0] == 20'd0) && (row_im[0] == 20'd0);
  assign frame_next   = start ? 6'd1 : frame + 6'd1;
  assign running_next = start || (running && frame != 6'd63);
  assign tail_next    = (frame == 6'd63) ? running : (tail && frame != FACTOR_EDGE);
  assign zero_next    = start ? sample_zero : zero;
  assign k_next       = start ? k_sel : k_current;
  assign fold_next    = start ? row_re[0][19] : fold;

  // Count the 64-cycle frame from start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame        <= 6'd0;
      running      <= 1'b0;
      tail         <= 1'b0;
      row_valid    <= 1'b0;
      factor_valid <= 1'b0;
    end else begin
      frame        <= frame_next;
      running      <= running_next;
      tail         <= tail_next;
      row_valid    <= row_edge;
      factor_valid <= factor_edge;
    end
  end

  // Register the stage events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_begin      <= 1'b0;
      theta_begin     <= 1'b0;
      back_begin      <= 1'b0;
      root_gain_write <= 1'b0;
      diag_write      <= 1'b0;
      row_edge        <= 1'b0;
      factor_edge     <= 1'b0;
      word_turn       <= 1'b0;
      word_theta      <= 1'b0;
      late_turn       <= 1'b0;
      late_theta      <= 1'b0;
    end else begin
      turn_begin      <= running_next && frame_next == TURN_BEGIN && !zero_next;
      theta_begin     <= running_next && frame_next == THETA_BEGIN && !zero_next;
      back_begin      <= running_next && frame_next == BACK_BEGIN && !zero_next;
      root_gain_write <= running_next && frame_next == ROOT_GAIN_WRITE && !zero_next;
      diag_write      <= running_next && frame_next == DIAG_WRITE;
      row_edge        <= running_next && frame_next == ROW_EDGE;
      factor_edge     <= tail_next && frame_next == FACTOR_EDGE;
      word_turn       <= frame_next == TURN_BEGIN;
      word_theta      <= frame_next == THETA_BEGIN;
      late_turn       <= frame_next == TURN_BEGIN + 6'd1;
      late_theta      <= frame_next == THETA_BEGIN + 6'd1;
    end
  end

  // Register the event runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_cycle <= '0;
      gain_cycle <= '0;
      row_cycle  <= '0;
    end else begin
      for (int i = 0; i < 2 * COLUMNS + 2; i++) begin
        tail_cycle[i] <= tail_next && frame_next == 6'(8 + i);
        gain_cycle[i] <= running_next && frame_next == 6'(14 + i);
      end
      for (int i = 0; i < 2 * COLUMNS; i++) begin
        row_cycle[i] <= running_next && frame_next == 6'(56 + i);
      end
    end
  end

  // Tap the stage events from the runs
  assign turn_load    = gain_cycle[TURN_LOAD-14];
  assign pair_load    = gain_cycle[TURN_BEGIN-14];
  assign pick_gamma_y = row_cycle[GAMMA_SLOT-56];

  // Tap the column events and selects from the runs
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      pick_a_x[j]       = tail_cycle[2 * j];
      pick_a_y[j]       = tail_cycle[2 * j + 1];
      tail_write_re[j]  = tail_cycle[2 * j + 2];
      tail_write_im[j]  = tail_cycle[2 * j + 3];
      pick_sample_re[j] = gain_cycle[2 * j];
      pick_sample_im[j] = gain_cycle[2 * j + 1];
      gain_write_re[j]  = gain_cycle[2 * j + 2];
      gain_write_im[j]  = gain_cycle[2 * j + 3];
      row_write_re[j]   = row_cycle[2 * j];
      row_write_im[j]   = row_cycle[2 * j + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write_re <= '0;
      root_write_im <= '0;
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        root_write_re[j] <= running_next && frame_next == 6'(3 + 2 * j) && !zero_next;
        root_write_im[j] <= running_next && frame_next == 6'(4 + 2 * j) && !zero_next;
      end
    end
  end

  // Latch the bin's inputs at start
  always_ff @(posedge clk) begin
    if (start) begin
      k_current <= k_sel;
      zero      <= sample_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < COLUMNS; j++) begin
        sample_re[j] <= row_re[j+1];
        sample_im[j] <= row_im[j+1];
      end
    end
  end

  // Keep what the tail of the bin needs
  always_ff @(posedge clk) begin
    if (running && frame == 6'd63) begin
      k_tail    <= k_current;
      zero_tail <= zero;
    end
  end

  // Drive the sign word bus
  // Rotation units take bits 0 to 16 when their pass begins and bit 17 in
  // their first iteration. Turning r_kj by +phi replays phi inverted.
  always_comb begin
    if (word_turn) begin
      sign_word = ~record[17:1];
    end else if (word_theta) begin
      sign_word = record[17:1];
    end else begin
      sign_word = phi[16:0];
    end
  end

  always_comb begin
    if (late_turn) begin
      sign_late = ~record[17];
    end else if (late_theta) begin
      sign_late = record[17];
    end else begin
      sign_late = phi[17];
    end
  end

  // Vector x_k, then the scaled diagonal against its magnitude
  mti_cordic_vectoring u_vector (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_sample (start),
    .sample_re   (row_re[0]),
    .sample_im   (row_im[0]),
    .load_pair   (pair_load),
    .pair_x      (gamma_x),
    .x           (vector_x),
    .record      (record),
    .phi         (phi),
    .fold        (fold)
  );

  // Rotate (0, gamma) by theta
  // Until theta begins, the gamma unit holds r_kk, later sqrt(lambda) K r_kk,
  // in x and gamma in y. A zero vector leaves both there.
  assign gamma_load_x = start || root_gain_write || theta_begin;

  always_comb begin
    if (start) begin
      gamma_x_load = diag_in;
    end else if (theta_begin) begin
      gamma_x_load = 20'd0;
    end else begin
      gamma_x_load = scale_result;
    end
  end

  mti_cordic_rotation u_gamma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .begin_pass  (theta_begin),
    .sign_word   (sign_word),
    .sign_late   (sign_late),
    .load_x      (gamma_load_x),
    .load_y      (start),
    .x_load      (gamma_x_load),
    .y_load      (gamma_in),
    .fast_x      (1'b0),
    .x_fast      (20'd0),
    .x           (gamma_x),
    .y           (gamma_y),
    .y_iteration (gamma_y_iteration),
    .direction   (gamma_direction)
  );

  // Column units
  // Unit B stages the column's scaled operands while it is idle: r_kj, then
  // sqrt(lambda) r_kj (negated when folded) until unit A takes it, then K x_j.
  // After the theta pass it holds x_j' while the scaler works through it.
  // Unit A keeps r_kj' for the next bin's scaler slots, and in a zero vector
  // keeps r_kj itself.
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic        a_load_x;
    logic        a_load_y;
    logic        a_begin;
    logic [19:0] a_x_load;
    logic [19:0] a_y_load;
    logic [19:0] back_x;
    logic [19:0] back_y;
    logic        b_load_x;
    logic        b_load_y;
    logic        b_fast_x;
    logic [19:0] b_x_load;
    logic [19:0] b_y_load;

    // Load the back turn negated when folded
    // Its sources are the theta pass's last iteration, formed here again from
    // the registers before it.
    assign back_x = (a_x[j] ^ {20{fold}}) + back_offset(a_y[j][19:17], a_direction[j], fold);
    assign back_y = (b_x[j] ^ {20{fold}}) + back_offset(b_y[j][19:17], a_direction[j], fold);

    // Load unit A from unit B at the turn and the theta pass, from the back
    // turn sums, or from the scaler
    assign a_load_x = turn_load || back_begin || tail_write_re[j];
    assign a_load_y = turn_load || theta_begin || back_begin || tail_write_im[j];
    assign a_begin  = turn_begin || theta_begin || back_begin;

    always_comb begin
      if (tail_write_re[j]) begin
        a_x_load = scale_result;
      end else if (turn_load) begin
        a_x_load = b_x[j];
      end else begin
        a_x_load = back_x;
      end
    end

    always_comb begin
      if (tail_write_im[j]) begin
        a_y_load = scale_result;
      end else if (turn_load) begin
        a_y_load = b_y[j];
      end else if (theta_begin) begin
        a_y_load = b_x[j];
      end else begin
        a_y_load = back_y;
      end
    end

    mti_cordic_rotation u_column_a (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .begin_pass  (a_begin),
      .sign_word   (sign_word),
      .sign_late   (sign_late),
      .load_x      (a_load_x),
      .load_y      (a_load_y),
      .x_load      (a_x_load),
      .y_load      (a_y_load),
      .fast_x      (1'b0),
      .x_fast      (20'd0),
      .x           (a_x[j]),
      .y           (a_y[j]),
      .y_iteration (a_y_iteration[j]),
      .direction   (a_direction[j])
    );

    // Load unit B from the ports, the scaler, or unit A's last iteration
    assign b_load_x = start || root_write_re[j] || gain_write_re[j] || row_write_re[j];
    assign b_load_y = start || root_write_im[j] || gain_write_im[j] || row_write_im[j];
    assign b_fast_x = theta_begin || back_begin;
    assign b_x_load = start ? elem_re[j] : scale_result;
    assign b_y_load = start ? elem_im[j] : scale_result;

    mti_cordic_rotation u_column_b (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .begin_pass  (theta_begin),
      .sign_word   (sign_word),
      .sign_late   (sign_late),
      .load_x      (b_load_x),
      .load_y      (b_load_y),
      .x_load      (b_x_load),
      .y_load      (b_y_load),
      .fast_x      (b_fast_x),
      .x_fast      (a_y_iteration[j]),
      .x           (b_x[j]),
      .y           (b_y[j]),
      .y_iteration (b_y_iteration[j]),
      .direction   (b_direction[j])
    );
  end

  // Decode next cycle's scaler slot from the slot table
  always_comb begin
    operation_next = OP_ROOT;
    scale_k_next   = k_next;
    for (int j = 0; j < COLUMNS; j++) begin
      if (tail_next && (frame_next == 6'(8 + 2 * j) || frame_next == 6'(9 + 2 * j))) begin
        operation_next = zero_tail ? OP_ROOT : OP_INV_GAIN3;
        scale_k_next   = k_tail;
      end
      if (running_next && (frame_next == 6'(14 + 2 * j) || frame_next == 6'(15 + 2 * j))) begin
        operation_next = OP_GAIN;
      end
      if (running_next && (frame_next == 6'(54 + 2 * j) || frame_next == 6'(55 + 2 * j))) begin
        operation_next = OP_INV_GAIN2;
      end
    end
    if (running_next && frame_next == DIAG_SLOT) begin
      operation_next = zero_next ? OP_ROOT : OP_DIAG;
    end
    if (running_next && frame_next == GAMMA_SLOT) begin
      operation_next = OP_INV_GAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_b_x       <= '0;
      pick_b_y       <= '0;
      pick_vector_x  <= 1'b0;
      pick_gamma_x   <= 1'b0;
      pick_negate    <= 1'b0;
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        pick_b_x[j] <= running_next && (frame_next == 6'(1 + 2 * j) || frame_next == 6'(54 + 2 * j));
        pick_b_y[j] <= running_next && (frame_next == 6'(2 + 2 * j) || frame_next == 6'(55 + 2 * j));
      end
      pick_vector_x <= running_next && frame_next == DIAG_SLOT && !zero_next;
      pick_gamma_x  <= running_next && frame_next == DIAG_SLOT && zero_next;
      pick_negate   <= running_next && frame_next >= 6'd1 && frame_next <= 6'(2 * COLUMNS) && fold_next;
    end
  end

  always_ff @(posedge clk) begin
    operation   <= operation_next;
    operation_k <= scale_k_next;
  end

  // Select the operand, the diagonal from the ports in the start cycle
  // A folded bin's r_kj enter negated. With sqrt(lambda) below 1 the scaler
  // cannot saturate, so this equals negating its result, and unit A can take
  // the turn's operands straight from unit B.
  always_comb begin
    picked_operand = ({20{pick_vector_x}} & vector_x) | ({20{pick_gamma_x}} & gamma_x) | ({20{pick_gamma_y}} & gamma_y);
    for (int j = 0; j < COLUMNS; j++) begin
      picked_operand = picked_operand | ({20{pick_b_x[j]}} & b_x[j]) | ({20{pick_b_y[j]}} & b_y[j]);
      picked_operand = picked_operand | ({20{pick_a_x[j]}} & a_x[j]) | ({20{pick_a_y[j]}} & a_y[j]);
      picked_operand = picked_operand | ({20{pick_sample_re[j]}} & sample_re[j]);
      picked_operand = picked_operand | ({20{pick_sample_im[j]}} & sample_im[j]);
    end
  end

  assign signed_operand  = (picked_operand ^ {20{pick_negate}}) + {19'd0, pick_negate};
  assign scale_operand   = start ? diag_in : signed_operand;
  assign scale_operation = start ? OP_ROOT_GAIN : operation;
  assign scale_k         = start ? k_sel : operation_k;

  mti_scaler u_scaler (
    .clk        (clk),
    .operand    (scale_operand),
    .operation  (scale_operation),
    .k_sel      (scale_k),
    .result     (scale_result),
    .below_zero (scale_below_zero)
  );

  // Keep r_kk' until the tail hands the factor row on
  // The diagonal's bias can take a small r_kk' below zero, which stands for
  // 0. The clamp sits here rather than on the scaler's output, which also
  // feeds the CORDIC registers.
  always_ff @(posedge clk) begin
    if (diag_write) begin
      diag_raw <= scale_below_zero ? 20'd0 : scale_result;
    end
  end

  // Hand the row on, all parts in one edge
  // Between bins the parts rotate through the lane's rescaler, head first,
  // each coming back at the tail.
  always_ff @(posedge clk) begin
    if (row_edge) begin
      for (int j = 0; j < COLUMNS; j++) begin
        row_out_re[j] <= zero ? sample_re[j] : b_x[j];
        row_out_im[j] <= zero ? sample_im[j] : b_y[j];
      end
    end else if (rescale_shift) begin
      for (int j = 0; j < COLUMNS - 1; j++) begin
        row_out_re[j] <= row_out_im[j];
        row_out_im[j] <= row_out_re[j+1];
      end
      row_out_re[COLUMNS-1] <= row_out_im[COLUMNS-1];
      row_out_im[COLUMNS-1] <= rescale_part;
    end
  end

  always_ff @(posedge clk) begin
    if (row_edge) begin
      gamma_out <= zero ? gamma_y : scale_result;
    end
  end

  // Hand the factor row on in the datapath, all parts in one edge
  always_ff @(posedge clk) begin
    if (factor_edge) begin
      diag_out <= diag_raw;
      for (int j = 0; j < COLUMNS; j++) begin
        elem_out_re[j] <= a_x[j];
        elem_out_im[j] <= a_y[j];
      end
    end
  end

endmodule
