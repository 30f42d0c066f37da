// Output queue with a skid entry

module mti_output_queue #(
  parameter int WIDTH = 48,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             delivered
);

  localparam int DEPTH = 1 << POINTER_BITS;

  // Register the ready pin
  // out_ready arrives late in the cycle, so it loads this flop alone and reaches the queue's enables a cycle later.
  logic ready_sampled;
  logic valid_sampled;

  always_ff @(posedge clk) begin
    ready_sampled <= out_ready;
    valid_sampled <= out_valid;
  end

  // Find the transfer at the last edge
  assign delivered = ready_sampled && valid_sampled;

  // Entries shift towards slot 0
  // A word that was transferred stays in slot 0 for one more cycle, and is popped by delivered. In that cycle the
  // port already shows slot 1, the skid entry.
  logic [WIDTH-1:0]      slots [DEPTH];
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic [DEPTH-1:0]      load;
  logic                  not_empty;
  logic                  many;

  // Write behind the last entry that stays
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k] = push && (delivered ? (count == (POINTER_BITS + 1)'(k + 1)) : (count == (POINTER_BITS + 1)'(k)));
    end
  end

  // Store without reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (load[k]) begin
        slots[k] <= push_data;
      end else if (delivered && (k + 1 < DEPTH)) begin
        slots[k] <= slots[(k + 1) % DEPTH];
      end
    end
  end

  assign count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, delivered};

  // Count the entries, and more than one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      not_empty <= 1'b0;
      many      <= 1'b0;
    end else begin
      count     <= count_next;
      not_empty <= (count_next != '0);
      many      <= (count_next > (POINTER_BITS + 1)'(1));
    end
  end

  // Show the skid entry after a transfer
  assign out_data  = delivered ? slots[1] : slots[0];
  assign out_valid = (delivered ? many : not_empty) && gate_n;

endmodule
