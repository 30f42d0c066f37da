// Power unit group position miter

// Check the facts that make the conditional check inductive
// The full miter and the self-test check the outputs alone.
`ifdef UNSATURATED
`ifndef SELFTEST
`define INDUCTIVE
`endif
`endif

// Start both copies equal, then check a register's equality in every cycle
`ifdef INDUCTIVE
`define MATCHED(path) \
  if (!started) begin \
    assume (u_original.path == u_mutant.path); \
  end else begin \
    assert (u_original.path == u_mutant.path); \
  end
`else
`define MATCHED(path) \
  if (!started) begin \
    assume (u_original.path == u_mutant.path); \
  end
`endif

module formal_c6 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  k_sel,
  input  logic [4:0]  scale,
  input  logic [19:0] eps_re,
  input  logic [19:0] eps_im,
  input  logic [19:0] gamma,
  input  logic [15:0] energy
);

  // Original and mutated power unit on the same inputs
  // Every data input is free, which covers any residual, gain, scale, k and
  // stored power that the lane can give.
  logic        original_done;
  logic [15:0] original_res_re;
  logic [15:0] original_res_im;
  logic        original_res_sat;
  logic [15:0] original_energy_out;
  logic        original_energy_sat;
  logic        mutant_done;
  logic [15:0] mutant_res_re;
  logic [15:0] mutant_res_im;
  logic        mutant_res_sat;
  logic [15:0] mutant_energy_out;
  logic        mutant_energy_sat;

  mti_power u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .k_sel      (k_sel),
    .scale      (scale),
    .eps_re     (eps_re),
    .eps_im     (eps_im),
    .gamma      (gamma),
    .energy     (energy),
    .done       (original_done),
    .res_re     (original_res_re),
    .res_im     (original_res_im),
    .res_sat    (original_res_sat),
    .energy_out (original_energy_out),
    .energy_sat (original_energy_sat)
  );

  mti_power_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .k_sel      (k_sel),
    .scale      (scale),
    .eps_re     (eps_re),
    .eps_im     (eps_im),
    .gamma      (gamma),
    .energy     (energy),
    .done       (mutant_done),
    .res_re     (mutant_res_re),
    .res_im     (mutant_res_im),
    .res_sat    (mutant_res_sat),
    .energy_out (mutant_energy_out),
    .energy_sat (mutant_energy_sat)
  );

  // Mark the power-up cycles and start in reset
  logic started;

  formal_power_up u_power_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .settled ()
  );

  // Mark the cycles after the first result since reset
  // The full miter keeps every multiplier and checks the outputs once the
  // first sequence after reset has loaded them, which keeps each step's
  // check cheap. The conditional check cuts the multipliers and checks the
  // outputs in every cycle.
  logic loaded = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    if (started && original_done) begin
      loaded <= 1'b1;
    end
  end

`ifdef UNSATURATED
  assign checked = started;
`else
  assign checked = loaded;
`endif

  // Start only when the last start has finished
  // The lane controller starts the unit once in a frame of 64 cycles, and
  // the unit takes 17, so no start falls inside another one's sequence.
  always_comb begin
    if (start) begin
      assume (u_original.step == 16'd0);
    end
  end

  // Mark an output that the saturation of E' explains
  // The full miter leaves it low and must find the counterexample of a
  // saturated E'. The conditional check lets the copies' E' differ only
  // while the original reports a saturated E'.
  logic saturated;

`ifdef UNSATURATED
  assign saturated = original_energy_sat;
`else
  assign saturated = 1'b0;
`endif

  // Check every output of the unit
  always_comb begin
    if (checked) begin
      assert (original_done == mutant_done);
      assert (original_res_re == mutant_res_re);
      assert (original_res_im == mutant_res_im);
      assert (original_res_sat == mutant_res_sat);
      assert (saturated || original_energy_out == mutant_energy_out);
      assert (saturated || original_energy_sat == mutant_energy_sat);
    end
  end

  // Tie the cut multiplier results of the copies together
  // The conditional check cuts the multiply-add in both copies
  // (c6_group_position.sby). Its result is a registered function of its
  // operands and addend four cycles before, so it is equal wherever those
  // were equal, and in the first four cycles, which start from equal
  // registers.
  logic [3:0] multiplier_inputs_differ = 4'd0;

  always_ff @(posedge clk) begin
    multiplier_inputs_differ <= {multiplier_inputs_differ[2:0],
                                 u_original.operand_a != u_mutant.operand_a
                                 || u_original.operand_b != u_mutant.operand_b
                                 || u_original.addend != u_mutant.addend};
  end

`ifdef UNSATURATED
  always_comb begin
    if (!multiplier_inputs_differ[3]) begin
      assume (u_original.result == u_mutant.result);
    end
  end
`endif

`ifdef INDUCTIVE
  always_comb begin
    assert (multiplier_inputs_differ == 4'd0);
  end
`endif

  // Hold the copies' registers equal before the group positions
  always_comb begin
    `MATCHED(step)
    `MATCHED(done)
    `MATCHED(eps_re_hold)
    `MATCHED(eps_im_hold)
    `MATCHED(gamma_hold)
    `MATCHED(energy_hold)
    `MATCHED(k_hold)
    `MATCHED(scale_hold)
    `MATCHED(negative_re)
    `MATCHED(negative_im)
    `MATCHED(decay_product)
    `MATCHED(decay_shift)
    `MATCHED(decay_term)
    `MATCHED(operand_a)
    `MATCHED(operand_b)
    `MATCHED(result)
    `MATCHED(res_re)
    `MATCHED(res_im)
    `MATCHED(res_sat)
    `MATCHED(total_upper)
    `MATCHED(low_carry)
    `MATCHED(square_high)
    `MATCHED(square_above)
    `MATCHED(group_any)
    `MATCHED(group_position[0])
    `MATCHED(group_position[1])
    `MATCHED(group_position[2])
    `MATCHED(group_position[3])
    `MATCHED(coarse)
  end

  // Start the registers after the group positions equal
  always_comb begin
    if (!started) begin
      assume (u_original.group_position[4] == u_mutant.group_position[4]);
      assume (u_original.leading_one == u_mutant.leading_one);
      assume (u_original.window == u_mutant.window);
      assume (u_original.energy_out == u_mutant.energy_out);
      assume (u_original.energy_sat == u_mutant.energy_sat);
    end
  end

  // Keep at most one step of the sequence active
  // With this and the registers above, induction over eight cycles covers
  // a whole write of the group positions, the leading one, the window and
  // the code, so that the registers after the group positions need no
  // relation of their own.
`ifdef INDUCTIVE
  logic [15:0] step;

  assign step = u_original.step;

  always_comb begin
    if (started) begin
      assert ((step & (step - 16'd1)) == 16'd0);
    end
  end
`endif

endmodule
