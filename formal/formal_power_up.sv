// Power-up markers for the harnesses

module formal_power_up (
  input  logic clk,
  input  logic rst_n,
  output logic started,
  output logic settled
);

  // Mark the cycles after the first, and after the second
  // Registers that the reset clears may load anything in the first cycle.
  logic started_register = 1'b0;
  logic settled_register = 1'b0;

  always_ff @(posedge clk) begin
    started_register <= 1'b1;
    settled_register <= started_register;
  end

  assign started = started_register;
  assign settled = settled_register;

  // Start in reset, as the tile does at power-up
  always_comb begin
    if (!started_register) begin
      assume (!rst_n);
    end
  end

endmodule
