// Simulation model of the fakeram_256x128 SRAM

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  integer j;

  // Overwrite the word on a write, unlike the kit model, which ORs it in
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 256; j = j + 1) begin
          mem[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      // Treat an unknown enable as an unknown access
      for (j = 0; j < 256; j = j + 1) begin
        mem[j] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
