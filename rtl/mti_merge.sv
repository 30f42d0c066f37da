// Result merge

module mti_merge #(
  parameter int LANES = 12,
  parameter int ORDER_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Order queue
  input  logic                   order_push,
  input  logic [3:0]             order_lane,
  input  logic                   order_null,
  output logic                   order_pop,

  // Lane result pins
  input  logic [LANES-1:0]       res_valid,
  output logic [LANES-1:0]       res_ready,
  input  logic [LANES-1:0][15:0] res_i,
  input  logic [LANES-1:0][15:0] res_q,
  input  logic [LANES-1:0][15:0] res_power,

  // Result output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q,
  output logic [15:0]            out_power,

  // Clear sequence and counters
  output logic                   idle,
  output logic                   deliver_event
);

  localparam int ROWS = (LANES + 1) / 2;
  localparam int OUTPUT_BITS = 2;
  localparam int OUTPUT_DEPTH = 1 << OUTPUT_BITS;
  localparam int HOLD_OFF = 8;

  // Entry register in the east band
  logic       entry_valid;
  logic [3:0] entry_lane;
  logic       entry_null;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= order_push;
    end
  end

  always_ff @(posedge clk) begin
    entry_lane <= order_lane;
    entry_null <= order_null;
  end

  // Order queue
  logic       queue_valid;
  logic [4:0] queue_head;
  logic       queue_pop;
  logic       issue;

  mti_fifo #(
    .WIDTH        (5),
    .POINTER_BITS (ORDER_BITS)
  ) u_order_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (entry_valid),
    .push_data ({entry_null, entry_lane}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .not_empty (queue_valid)
  );

  // Head register, so that the issue decision starts from flops
  logic       head_valid;
  logic [3:0] head_lane;
  logic       head_null;

  assign queue_pop = queue_valid && (!head_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || issue) begin
      head_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {head_null, head_lane} <= queue_head;
    end
  end

  // Lane state seen from the merge
  logic [LANES-1:0]      row_valid;
  logic [LANES-1:0]      view_valid;
  logic [LANES-1:0][2:0] hold_off;
  logic [15:0]           lane_open;

  always_comb begin
    lane_open = '0;
    for (int n = 0; n < LANES; n++) begin
      lane_open[n] = view_valid[n] && (hold_off[n] == 3'd0);
    end
  end

  // Decide the issue
  logic [OUTPUT_BITS:0] pending;
  logic                 credit;
  logic                 deliver;

  assign credit  = (pending < (OUTPUT_BITS + 1)'(OUTPUT_DEPTH));
  assign issue   = head_valid && credit && (head_null || lane_open[head_lane]);
  assign deliver = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= '0;
      order_pop     <= 1'b0;
      deliver_event <= 1'b0;
      row_valid     <= '0;
      view_valid    <= '0;
      hold_off      <= '0;
    end else begin
      pending       <= pending + {{OUTPUT_BITS{1'b0}}, issue} - {{OUTPUT_BITS{1'b0}}, deliver};
      order_pop     <= issue;
      deliver_event <= deliver;
      row_valid     <= res_valid;
      view_valid    <= row_valid;
      for (int n = 0; n < LANES; n++) begin
        if (issue && !head_null && (head_lane == 4'(n))) begin
          hold_off[n] <= 3'(HOLD_OFF - 1);
        end else if (hold_off[n] != 3'd0) begin
          hold_off[n] <= hold_off[n] - 3'd1;
        end
      end
    end
  end

  // First token stage
  logic       first_valid;
  logic       first_null;
  logic [3:0] first_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      res_ready   <= '0;
    end else begin
      first_valid <= issue;
      for (int n = 0; n < LANES; n++) begin
        res_ready[n] <= first_valid && !first_null && (first_lane == 4'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_null <= head_null;
    first_lane <= head_lane;
  end

  // Capture the head result at the row
  logic [ROWS-1:0][47:0] row_result;

  always_ff @(posedge clk) begin
    for (int p = 0; p < ROWS; p++) begin
      if (first_valid && !first_null && (first_lane[3:1] == 3'(p))) begin
        if (first_lane[0] && (2 * p + 1 < LANES)) begin
          row_result[p] <= {res_power[(2 * p + 1) % LANES], res_q[(2 * p + 1) % LANES], res_i[(2 * p + 1) % LANES]};
        end else begin
          row_result[p] <= {res_power[2 * p], res_q[2 * p], res_i[2 * p]};
        end
      end
    end
  end

  // Second token stage
  logic       second_valid;
  logic       second_null;
  logic [2:0] second_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_null <= first_null;
    second_row  <= first_lane[3:1];
  end

  // Select the row in the east band
  logic [47:0] row_selected;
  logic        result_valid;
  logic [47:0] result;

  always_comb begin
    row_selected = '0;
    for (int p = 0; p < ROWS; p++) begin
      if (second_row == 3'(p)) begin
        row_selected = row_result[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= second_null ? 48'd0 : row_selected;
  end

  // Output buffer at the east edge
  mti_fifo #(
    .WIDTH        (48),
    .POINTER_BITS (OUTPUT_BITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_valid),
    .push_data (result),
    .pop       (deliver),
    .head_data ({out_power, out_q, out_i}),
    .not_empty (out_valid)
  );

  // Report idle to the clear sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !entry_valid && !queue_valid && !head_valid && (pending == '0);
    end
  end

endmodule
