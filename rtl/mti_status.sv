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

  // Return the saturation strobes through the rows
  logic [LANES-1:0] sat_row;
  logic [LANES-1:0] sat_band;
  logic [4:0]       sat_sum;
  logic [4:0]       sat_total;

  always_comb begin
    sat_sum = 5'd0;
    for (int n = 0; n < LANES; n++) begin
      sat_sum = sat_sum + {4'd0, sat_band[n]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_row   <= '0;
      sat_band  <= '0;
      sat_total <= 5'd0;
    end else begin
      sat_row   <= sts_sat;
      sat_band  <= sat_row;
      sat_total <= sat_sum;
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_in     <= 32'd0;
      bins_out    <= 32'd0;
      sat_count   <= 32'd0;
      range_count <= 32'd0;
      order_count <= 32'd0;
    end else begin
      bins_in     <= bins_in + {31'd0, accept_event};
      bins_out    <= bins_out + {31'd0, deliver_event};
      sat_count   <= sat_count + {27'd0, sat_total};
      range_count <= range_count + {31'd0, range_event};
      order_count <= order_count + {31'd0, order_event};
    end
  end

  // Hold the sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error <= 1'b0;
      range_error <= 1'b0;
      saturated   <= 1'b0;
    end else begin
      order_error <= (order_error && !sticky_clear) || order_event;
      range_error <= (range_error && !sticky_clear) || range_event;
      saturated   <= (saturated && !sticky_clear) || (sat_total != 5'd0);
    end
  end

endmodule
