// Bin dispatch

module mti_dispatch #(
  parameter int LANES = 12,
  parameter int ORDER_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Sample input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic [10:0]            in_bin,

  // Clear sequence
  input  logic                   input_enable,
  output logic                   idle,

  // Configuration
  input  logic [1:0]             ctl_k,
  input  logic                   ctl_enable,

  // Lane sample pins
  output logic [LANES-1:0]       bin_valid,
  input  logic [LANES-1:0]       bin_ready,
  output logic [LANES-1:0][15:0] bin_i,
  output logic [LANES-1:0][15:0] bin_q,
  output logic [LANES-1:0][6:0]  bin_addr,
  output logic [LANES-1:0][1:0]  lane_k,
  output logic [LANES-1:0]       lane_enable,

  // Order queue
  output logic                   order_push,
  output logic [3:0]             order_lane,
  output logic                   order_null,
  input  logic                   order_pop,

  // Counter events
  output logic                   accept_event,
  output logic                   order_event,
  output logic                   range_event
);

  localparam int ROWS = (LANES + 1) / 2;
  localparam int BIN_LIMIT = 128 * LANES;
  localparam int QUOTIENT_SHIFT = 15;
  localparam int RECIPROCAL = ((1 << QUOTIENT_SHIFT) + LANES - 1) / LANES;
  localparam int QUEUE_BITS = 2;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;
  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int HOLD_OFF = 8;
  localparam int ENTRY_WIDTH = 1 + 4 + 7 + 16 + 16;

  // Register the reset in the west band
  // Keep this copy apart from the other modules' copies, which synthesis would otherwise merge into one flop.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Gate the input handshake with the synchronized reset, which falls as soon as the reset is asserted
  logic queue_ready;

  assign in_ready = queue_ready && rst_n;

  // Input register
  logic        accept;
  logic        input_valid;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic [10:0] input_bin;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_i   <= in_i;
      input_q   <= in_q;
      input_bin <= in_bin;
    end
  end

  // Check the order
  logic        previous_valid;
  logic [10:0] previous_bin;
  logic        in_order;
  logic        in_range;

  assign in_order = (input_bin == 11'd0) || (previous_valid && (input_bin == previous_bin + 11'd1));
  assign in_range = ({1'b0, input_bin} < 12'(BIN_LIMIT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else if (input_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      previous_bin <= input_bin;
    end
  end

  // Multiply by the two halves of the rounded-up reciprocal
  localparam int RECIPROCAL_HIGH = RECIPROCAL >> 6;
  localparam int RECIPROCAL_LOW = RECIPROCAL & 63;

  logic        partial_valid;
  logic [15:0] partial_i;
  logic [15:0] partial_q;
  logic [10:0] partial_bin;
  logic [16:0] partial_high;
  logic [16:0] partial_low;
  logic        partial_null;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      order_event   <= 1'b0;
      range_event   <= 1'b0;
    end else begin
      partial_valid <= input_valid;
      order_event   <= input_valid && !in_order;
      range_event   <= input_valid && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    partial_i    <= input_i;
    partial_q    <= input_q;
    partial_bin  <= input_bin;
    partial_high <= 17'(input_bin) * 17'(RECIPROCAL_HIGH);
    partial_low  <= 17'(input_bin) * 17'(RECIPROCAL_LOW);
    partial_null <= !in_range;
  end

  // Add the halves and shift, exact for every bin below 2048
  logic [7:0]  quotient_next;
  logic        product_valid;
  logic [15:0] product_i;
  logic [15:0] product_q;
  logic [10:0] product_bin;
  logic [7:0]  quotient;
  logic        product_null;

  assign quotient_next = 8'(((23'(partial_high) << 6) + 23'(partial_low)) >> QUOTIENT_SHIFT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_i    <= partial_i;
    product_q    <= partial_q;
    product_bin  <= partial_bin;
    quotient     <= quotient_next;
    product_null <= partial_null;
  end

  assign accept_event = input_valid;

  // Split into lane and word
  logic [10:0] remainder;
  logic        split_valid;
  logic [15:0] split_i;
  logic [15:0] split_q;
  logic [6:0]  split_word;
  logic [3:0]  split_lane;
  logic        split_null;

  assign remainder = product_bin - 11'(quotient) * 11'(LANES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_i    <= product_i;
    split_q    <= product_q;
    split_word <= quotient[6:0];
    split_lane <= remainder[3:0];
    split_null <= product_null;
  end

  // Queue ahead of the send stage
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic [15:0]            head_i;
  logic [15:0]            head_q;
  logic [6:0]             head_word;
  logic [3:0]             head_lane;
  logic                   head_null;
  logic                   dispatched;

  mti_fifo #(
    .WIDTH        (ENTRY_WIDTH),
    .POINTER_BITS (QUEUE_BITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (split_valid),
    .push_data ({split_null, split_lane, split_word, split_q, split_i}),
    .pop       (dispatched),
    .head_data (head),
    .not_empty (head_valid)
  );

  assign {head_null, head_lane, head_word, head_q, head_i} = head;

  // Count samples held from input to send
  logic [QUEUE_BITS:0] occupancy;
  logic [QUEUE_BITS:0] occupancy_next;

  assign occupancy_next = occupancy + {{QUEUE_BITS{1'b0}}, accept} - {{QUEUE_BITS{1'b0}}, dispatched};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy   <= '0;
      queue_ready <= 1'b0;
    end else begin
      occupancy   <= occupancy_next;
      queue_ready <= input_enable && (occupancy_next < (QUEUE_BITS + 1)'(QUEUE_DEPTH));
    end
  end

  // Lane state seen from the dispatch
  // Each open flag is computed from the sampled ready pin and the hold-off a cycle ahead, so the send decision starts
  // from flops.
  logic [LANES-1:0]      ready_row;
  logic [LANES-1:0][2:0] hold_off;
  logic [15:0]           lane_open;
  logic [LANES-1:0]      lane_send;

  // Decide the send
  logic [ORDER_BITS:0] outstanding;
  logic                credit;
  logic                send;
  logic                pop_returned;

  assign credit     = (outstanding < (ORDER_BITS + 1)'(ORDER_DEPTH));
  assign dispatched = head_valid && credit && (head_null || lane_open[head_lane]);
  assign send       = dispatched && !head_null;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_send[n] = send && (head_lane == 4'(n));
    end
  end

  // Register the merge's pops in the west band before they return the credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_returned <= 1'b0;
      outstanding  <= '0;
      order_push   <= 1'b0;
    end else begin
      pop_returned <= order_pop;
      outstanding  <= outstanding + {{ORDER_BITS{1'b0}}, dispatched} - {{ORDER_BITS{1'b0}}, pop_returned};
      order_push   <= dispatched;
    end
  end

  always_ff @(posedge clk) begin
    order_lane <= head_lane;
    order_null <= head_null;
  end

  // Send register in the west band
  logic [LANES-1:0] send_valid;
  logic [15:0]      send_i;
  logic [15:0]      send_q;
  logic [6:0]       send_word;
  logic [1:0]       send_k;
  logic             send_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid <= '0;
      hold_off   <= '0;
      lane_open  <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        send_valid[n] <= lane_send[n];
        if (lane_send[n]) begin
          hold_off[n] <= 3'(HOLD_OFF - 1);
        end else if (hold_off[n] != 3'd0) begin
          hold_off[n] <= hold_off[n] - 3'd1;
        end
        lane_open[n] <= ready_row[n] && !lane_send[n] && (hold_off[n] <= 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      send_i      <= head_i;
      send_q      <= head_q;
      send_word   <= head_word;
      send_k      <= ctl_k;
      send_enable <= ctl_enable;
    end
  end

  // Row registers of the broadcast
  logic [ROWS-1:0][15:0] row_i;
  logic [ROWS-1:0][15:0] row_q;
  logic [ROWS-1:0][6:0]  row_word;
  logic [ROWS-1:0][1:0]  row_k;
  logic [ROWS-1:0]       row_enable;
  logic [LANES-1:0]      row_valid;
  logic [ROWS-1:0]       row_load;

  always_comb begin
    row_load = '0;
    for (int n = 0; n < LANES; n++) begin
      row_load[n / 2] = row_load[n / 2] || send_valid[n];
    end
  end

  // Load a row only when one of its lanes gets a sample, which also keeps the row copies apart in synthesis
  always_ff @(posedge clk) begin
    for (int p = 0; p < ROWS; p++) begin
      if (row_load[p]) begin
        row_i[p]      <= send_i;
        row_q[p]      <= send_q;
        row_word[p]   <= send_word;
        row_k[p]      <= send_k;
        row_enable[p] <= send_enable;
      end
    end
  end

  // Return the ready pins through the rows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid  <= '0;
      ready_row  <= '0;
    end else begin
      row_valid  <= send_valid;
      ready_row  <= bin_ready;
    end
  end

  // Drive the lane pins
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      bin_valid[n]   = row_valid[n];
      bin_i[n]       = row_i[n / 2];
      bin_q[n]       = row_q[n / 2];
      bin_addr[n]    = row_word[n / 2];
      lane_k[n]      = row_k[n / 2];
      lane_enable[n] = row_enable[n / 2];
    end
  end

  // Report idle to the clear sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (occupancy == '0) && !order_push;
    end
  end

endmodule
