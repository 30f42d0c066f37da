// History SRAM wrapper

module mti_history_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [112:0] write_data,
  output logic [112:0] read_data
);

  logic [127:0] read_word;

  // Write the unused upper bits as 0
  fakeram_256x128 u_sram (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   ({15'd0, write_data}),
    .clk     (clk),
    .ce_in   (enable)
  );

  assign read_data = read_word[112:0];

endmodule
