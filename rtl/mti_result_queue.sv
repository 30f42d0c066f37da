// Lane result queue

module mti_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [15:0] push_i,
  input  logic [15:0] push_q,
  input  logic [15:0] push_power,
  input  logic        pop,
  output logic        res_valid,
  output logic [15:0] res_i,
  output logic [15:0] res_q,
  output logic [15:0] res_power,
  output logic [2:0]  count
);

  // The head entry is the pin register set (res_valid, res_i, res_q,
  // res_power), and four more entries wait behind it, five in all.
  logic [47:0] store [4];
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [2:0]  store_count;
  logic        store_empty;
  logic        head_load;
  logic        store_to_head;
  logic        push_to_head;
  logic        push_to_store;

  assign store_empty   = (store_count == 3'd0);
  assign head_load     = pop | ~res_valid;
  assign store_to_head = head_load & ~store_empty;
  assign push_to_head  = head_load & store_empty & push;
  assign push_to_store = push & ~push_to_head;
  assign count         = store_count + {2'd0, res_valid};

  // Refill the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (head_load) begin
      res_valid <= ~store_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (store_to_head) begin
      {res_i, res_q, res_power} <= store[read_index];
    end else if (push_to_head) begin
      {res_i, res_q, res_power} <= {push_i, push_q, push_power};
    end
  end

  // Move the store pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= 2'd0;
      write_index <= 2'd0;
      store_count <= 3'd0;
    end else begin
      if (store_to_head) begin
        read_index <= read_index + 2'd1;
      end
      if (push_to_store) begin
        write_index <= write_index + 2'd1;
      end
      store_count <= store_count + {2'd0, push_to_store} - {2'd0, store_to_head};
    end
  end

  // Write the store
  always_ff @(posedge clk) begin
    if (push_to_store) begin
      store[write_index] <= {push_i, push_q, push_power};
    end
  end

endmodule
