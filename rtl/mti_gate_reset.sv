// Handshake gate reset

module mti_gate_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic gate_n
);

  // Take the reset through an OR with test_mode
  // test_mode is 0 in functional mode. The OR keeps this synchronizer apart
  // from its level's own, which synthesis would otherwise merge with it, so
  // that the gates take no input from the far end of the reset tree. Both
  // release in the same edge.
  logic gate_reset_n;
  logic gate_sync_n;

  assign gate_reset_n = async_rst_n || test_mode;

  mti_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (gate_reset_n),
    .rst_n       (gate_sync_n)
  );

  // Take the reset pin directly in test mode
  assign gate_n = test_mode ? async_rst_n : gate_sync_n;

endmodule
