// Small register FIFO

module mti_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty
);

  localparam int DEPTH = 1 << POINTER_BITS;

  // Entries shift towards slot 0, so the head comes straight from flops
  logic [WIDTH-1:0]      slots [DEPTH];
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic [DEPTH-1:0]      load;

  // Write behind the last entry that stays
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k] = push && (pop ? (count == (POINTER_BITS + 1)'(k + 1)) : (count == (POINTER_BITS + 1)'(k)));
    end
  end

  // Store without reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (load[k]) begin
        slots[k] <= push_data;
      end else if (pop && (k + 1 < DEPTH)) begin
        slots[k] <= slots[(k + 1) % DEPTH];
      end
    end
  end

  assign count_next = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};

  // Count the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      not_empty <= 1'b0;
    end else begin
      count     <= count_next;
      not_empty <= (count_next != '0);
    end
  end

  assign head_data = slots[0];

endmodule
