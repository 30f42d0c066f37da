// Result merge

module mti_merge #(
  parameter int LANES = 12,
  parameter int ORDER_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   async_rst_n,
  input  logic                   test_mode,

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
  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int GROUP_BITS = 4;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUPS = ORDER_DEPTH >> GROUP_BITS;
  localparam int HEAD_BITS = 2;
  localparam int HEAD_DEPTH = 1 << HEAD_BITS;
  localparam int HALF_ROWS = (ROWS + 1) / 2;

  // Register the reset in the east band
  // Keep this copy apart from the other modules' copies, which synthesis would otherwise merge into one flop.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Gate the output handshake with a synchronizer of its own at the east edge
  logic gate_sync_n;
  logic gate_n;

  // Take the reset through an OR with test_mode, which is 0 in functional mode, so that synthesis keeps this
  // synchronizer apart from the top's. In test mode the gate takes the reset pin directly.
  logic gate_reset_n;

  assign gate_reset_n = async_rst_n || test_mode;

  mti_reset_sync u_gate_reset_sync (
    .clk         (clk),
    .async_rst_n (gate_reset_n),
    .rst_n       (gate_sync_n)
  );

  assign gate_n = test_mode ? async_rst_n : gate_sync_n;

  // Entry register in the east band
  logic       entry_valid;
  logic [3:0] entry_lane;
  logic       entry_null;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= order_push;
    end
  end

  always_ff @(posedge clk) begin
    entry_lane <= order_lane;
    entry_null <= order_null;
  end

  // Order queue storage
  logic [4:0]                       order_entries [ORDER_DEPTH];
  logic [ORDER_BITS-1:0]            write_pointer;
  logic [ORDER_BITS-GROUP_BITS-1:0] read_group;
  logic [GROUP_SIZE-1:0]            read_slot;
  logic [ORDER_BITS:0]              queue_count;
  logic [ORDER_BITS:0]              queue_count_next;
  logic                             queue_many;
  logic                             queue_valid;
  logic                             fetch;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      order_entries[write_pointer] <= {entry_null, entry_lane};
    end
  end

  assign queue_count_next = queue_count + {{ORDER_BITS{1'b0}}, entry_valid} - {{ORDER_BITS{1'b0}}, fetch};

  // Find more than one entry from the count alone
  // The queue stays valid with a new entry, with more than one entry, or with one entry that is not fetched, so the
  // fetch reaches queue_valid in its last gate and not through the count's adder.
  assign queue_many = (queue_count[ORDER_BITS:1] != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      queue_count   <= '0;
      queue_valid   <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
      queue_valid <= entry_valid || queue_many || (queue_valid && !fetch);
    end
  end

  // Step the read position
  // The slot within a group is kept one-hot and rotates at each fetch, so the read below is an AND-OR from flops
  // and no pointer bit decodes into the 128 entries.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_group <= '0;
      read_slot  <= GROUP_SIZE'(1);
    end else if (fetch) begin
      if (read_slot[GROUP_SIZE-1]) begin
        read_group <= read_group + 1'b1;
      end
      read_slot <= {read_slot[GROUP_SIZE-2:0], read_slot[GROUP_SIZE-1]};
    end
  end

  // Fetch ahead into the head queue while it has a free slot
  // The fetch depends only on flops, so the issue decision below never reaches the 128 entries. Slots are reserved
  // at the fetch, two cycles before the entry arrives.
  logic [HEAD_BITS:0] reserved;
  logic               issue;

  assign fetch = queue_valid && (reserved < (HEAD_BITS + 1)'(HEAD_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{HEAD_BITS{1'b0}}, fetch} - {{HEAD_BITS{1'b0}}, issue};
    end
  end

  // Read the fetched entry in two steps, one group of 16 entries, then the group
  // The slot of every group is taken in every cycle and used only in the cycle after a fetch, which keeps the fetch
  // off the 40 entry flops.
  logic                                   group_valid;
  logic [GROUPS-1:0][4:0][GROUP_SIZE-1:0] slot_column;
  logic [GROUPS-1:0][4:0]                 slot_entry;
  logic [GROUPS-1:0][4:0]                 group_entry;
  logic [ORDER_BITS-GROUP_BITS-1:0]       group_select;

  // Reduce each bit of a group as a tree
  // Written as a running OR, the read was mapped as a chain of 14 gates, because synthesis shortens paths only down
  // to its 600 ps target.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 5; b++) begin : g_bit
      for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_slot
        assign slot_column[g][b][i] = order_entries[g * GROUP_SIZE + i][b];
      end
      assign slot_entry[g][b] = |(slot_column[g][b] & read_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    group_entry  <= slot_entry;
    group_select <= read_group;
  end

  // Head queue next to the issue logic
  logic       head_valid;
  logic [4:0] head_entry;
  logic [3:0] head_lane;
  logic       head_null;

  mti_fifo #(
    .WIDTH        (5),
    .POINTER_BITS (HEAD_BITS)
  ) u_head_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (group_valid),
    .push_data (group_entry[group_select]),
    .pop       (issue),
    .head_data (head_entry),
    .not_empty (head_valid)
  );

  assign {head_null, head_lane} = head_entry;

  // Lane state seen from the merge
  // Each open flag is computed from the sampled valid pin and the hold-off a cycle ahead, so the issue starts from
  // flops.
  logic [LANES-1:0]      row_valid;
  logic [LANES-1:0][2:0] hold_off;
  logic [15:0]           lane_open;
  logic [LANES-1:0]      lane_issue;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_issue[n] = issue && !head_null && (head_lane == 4'(n));
    end
  end

  // Decide the issue
  // The output queue sees out_ready a cycle late, so a delivery returns its output slot in the cycle after the
  // transfer, through deliver_event. The word stays in its slot for that cycle, so the credit covers the skid entry.
  logic [OUTPUT_BITS:0] pending;
  logic                 credit;

  assign credit = (pending < (OUTPUT_BITS + 1)'(OUTPUT_DEPTH));
  assign issue  = head_valid && credit && (head_null || lane_open[head_lane]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending   <= '0;
      order_pop <= 1'b0;
      row_valid <= '0;
      hold_off  <= '0;
      lane_open <= '0;
    end else begin
      pending   <= pending + {{OUTPUT_BITS{1'b0}}, issue} - {{OUTPUT_BITS{1'b0}}, deliver_event};
      order_pop <= issue;
      row_valid <= res_valid;
      for (int n = 0; n < LANES; n++) begin
        if (lane_issue[n]) begin
          hold_off[n] <= 3'(HOLD_OFF - 1);
        end else if (hold_off[n] != 3'd0) begin
          hold_off[n] <= hold_off[n] - 3'd1;
        end
        lane_open[n] <= row_valid[n] && !lane_issue[n] && (hold_off[n] <= 3'd1);
      end
    end
  end

  // First token stage, decoded per lane at the issue
  logic             first_valid;
  logic [LANES-1:0] first_token;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_token <= '0;
      res_ready   <= '0;
    end else begin
      first_valid <= issue;
      first_token <= lane_issue;
      res_ready   <= first_token;
    end
  end

  // Capture the head result at the row
  logic [ROWS-1:0][47:0] row_result;

  always_ff @(posedge clk) begin
    for (int p = 0; p < ROWS; p++) begin
      if ((2 * p + 1 < LANES) && first_token[(2 * p + 1) % LANES]) begin
        row_result[p] <= {res_power[(2 * p + 1) % LANES], res_q[(2 * p + 1) % LANES], res_i[(2 * p + 1) % LANES]};
      end else if (first_token[2 * p]) begin
        row_result[p] <= {res_power[2 * p], res_q[2 * p], res_i[2 * p]};
      end
    end
  end

  // Second token stage, one select per row
  // A null entry has no token, so its row select is all zero and the result below is zero.
  logic            second_valid;
  logic [ROWS-1:0] second_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid  <= 1'b0;
      second_select <= '0;
    end else begin
      second_valid <= first_valid;
      for (int p = 0; p < ROWS; p++) begin
        second_select[p] <= first_token[2 * p] || ((2 * p + 1 < LANES) && first_token[(2 * p + 1) % LANES]);
      end
    end
  end

  // Select the row within each half of the east band
  // Rows 0 to 2 and rows 3 to 5 each have a register of their own, so the wire from the far rows to the east edge
  // is cut in two. The halves are ORed into the output buffer, which takes the place of a result register.
  logic [1:0][47:0] half_selected;
  logic             half_valid;
  logic [1:0][47:0] half_result;
  logic [47:0]      result;

  always_comb begin
    half_selected = '0;
    for (int p = 0; p < ROWS; p++) begin
      half_selected[p / HALF_ROWS] = half_selected[p / HALF_ROWS] | (row_result[p] & {48{second_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_result <= half_selected;
  end

  assign result = half_result[0] | half_result[1];

  // Output buffer at the east edge, behind the registered out_ready
  mti_output_queue #(
    .WIDTH        (48),
    .POINTER_BITS (OUTPUT_BITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (reset_n),
    .gate_n    (gate_n),
    .push      (half_valid),
    .push_data (result),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_power, out_q, out_i}),
    .delivered (deliver_event)
  );

  // Report idle to the clear sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !entry_valid && !queue_valid && !group_valid && !head_valid && (pending == '0);
    end
  end

endmodule
