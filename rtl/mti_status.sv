// Counters and sticky errors

module mti_status #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  // Events
  input  logic             accept_event,
  input  logic             deliver_event,
  input  logic             order_event,
  input  logic             range_event,
  input  logic [LANES-1:0] sts_sat,
  input  logic             sticky_clear,

  // Counters
  output logic [31:0]      bins_in,
  output logic [31:0]      bins_out,
  output logic [31:0]      sat_count,
  output logic [31:0]      range_count,
  output logic [31:0]      order_count,

  // Sticky errors
  output logic             order_error,
  output logic             range_error,
  output logic             saturated
);

  localparam int HALF = 16;

  // Register the reset in the south band
  // Keep this copy apart from the other modules' copies, which synthesis would otherwise merge into one flop.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the events from the bands
  logic             accept_seen;
  logic             deliver_seen;
  logic             order_seen;
  logic             range_seen;
  logic [LANES-1:0] sat_row;
  logic [LANES-1:0] sat_band;

  // The first stage has no reset of its own. Every event comes from a register or a gate that its band's reset clears
  // at least a cycle before this module's reset copy lets go, so the stage holds zeros by then. With a reset, synthesis
  // merged this copy into each event's last gate at the far band, and the reset crossed the die there and back
  // (u_status.deliver_seen, -37.0 ps at placement in run 037).
  always_ff @(posedge clk) begin
    accept_seen  <= accept_event;
    deliver_seen <= deliver_event;
    order_seen   <= order_event;
    range_seen   <= range_event;
    sat_row      <= sts_sat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sat_band <= '0;
    end else begin
      sat_band <= sat_row;
    end
  end

  // Add up the saturation strobes
  logic [4:0] sat_sum;
  logic [4:0] sat_total;

  always_comb begin
    sat_sum = 5'd0;
    for (int n = 0; n < LANES; n++) begin
      sat_sum = sat_sum + {4'd0, sat_band[n]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sat_total <= 5'd0;
    end else begin
      sat_total <= sat_sum;
    end
  end

  // Count in two halves with a registered carry
  // The upper half takes the carry a cycle after the lower half wraps, so the counters are read through a copy of
  // the lower half delayed by one cycle, which always pairs with the upper half to give the count of the cycle before.
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0][4:0]      increment;
  logic [COUNTERS-1:0][HALF-1:0] lower;
  logic [COUNTERS-1:0][HALF-1:0] upper;
  logic [COUNTERS-1:0][HALF-1:0] lower_seen;
  logic [COUNTERS-1:0]           carry;
  logic [COUNTERS-1:0][HALF:0]   lower_sum;

  assign increment[0] = {4'd0, accept_seen};
  assign increment[1] = {4'd0, deliver_seen};
  assign increment[2] = sat_total;
  assign increment[3] = {4'd0, range_seen};
  assign increment[4] = {4'd0, order_seen};

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      lower_sum[c] = {1'b0, lower[c]} + (HALF + 1)'(increment[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lower      <= '0;
      upper      <= '0;
      carry      <= '0;
      lower_seen <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        lower[c]      <= HALF'(lower_sum[c]);
        carry[c]      <= 1'(lower_sum[c] >> HALF);
        upper[c]      <= upper[c] + {{(HALF - 1){1'b0}}, carry[c]};
        lower_seen[c] <= lower[c];
      end
    end
  end

  assign bins_in     = {upper[0], lower_seen[0]};
  assign bins_out    = {upper[1], lower_seen[1]};
  assign sat_count   = {upper[2], lower_seen[2]};
  assign range_count = {upper[3], lower_seen[3]};
  assign order_count = {upper[4], lower_seen[4]};

  // Hold the sticky errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_error <= 1'b0;
      range_error <= 1'b0;
      saturated   <= 1'b0;
    end else begin
      order_error <= (order_error && !sticky_clear) || order_seen;
      range_error <= (range_error && !sticky_clear) || range_seen;
      saturated   <= (saturated && !sticky_clear) || (sat_total != 5'd0);
    end
  end

endmodule
