// SRAM access for a lane pair

module mti_pair_access (
  input  logic              clk,
  input  logic              rst_n,

  // Clear sweep
  input  logic              sweep_start,
  output logic              sweep_busy,
  output logic              memory_active,

  // Factor pins of lanes 2p and 2p+1
  input  logic [1:0]        fac_req,
  output logic [1:0]        fac_gnt,
  input  logic [1:0]        fac_we,
  input  logic [1:0][6:0]   fac_addr,
  input  logic [1:0][255:0] fac_wdata,

  // History pins of lanes 2p and 2p+1
  input  logic [1:0]        his_req,
  output logic [1:0]        his_gnt,
  input  logic [1:0]        his_we,
  input  logic [1:0][6:0]   his_addr,
  input  logic [1:0][112:0] his_wdata,

  // Factor SRAM
  output logic              factor_enable,
  output logic              factor_write,
  output logic [7:0]        factor_address,
  output logic [255:0]      factor_write_data,

  // History SRAM
  output logic              history_enable,
  output logic              history_write,
  output logic [7:0]        history_address,
  output logic [112:0]      history_write_data
);

  // Register the reset in the pair
  // Keep this copy apart from the other modules' copies, which synthesis would otherwise merge into one flop.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Run the sweep over all 256 words
  logic       start;
  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       sweep_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start         <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_address <= 8'd0;
    end else begin
      start <= sweep_start;
      if (start) begin
        sweep_active  <= 1'b1;
        sweep_address <= 8'd0;
      end else if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  assign sweep_hold = start || sweep_active;

  // Factor port
  logic factor_active;

  mti_pair_port #(
    .WIDTH (256)
  ) u_factor_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .sweep_hold      (sweep_hold),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .request         (fac_req),
    .grant           (fac_gnt),
    .write           (fac_we),
    .address         (fac_addr),
    .write_data      (fac_wdata),
    .active          (factor_active),
    .sram_enable     (factor_enable),
    .sram_write      (factor_write),
    .sram_address    (factor_address),
    .sram_write_data (factor_write_data)
  );

  // History port
  logic history_active;

  mti_pair_port #(
    .WIDTH (113)
  ) u_history_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .sweep_hold      (sweep_hold),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .request         (his_req),
    .grant           (his_gnt),
    .write           (his_we),
    .address         (his_addr),
    .write_data      (his_wdata),
    .active          (history_active),
    .sram_enable     (history_enable),
    .sram_write      (history_write),
    .sram_address    (history_address),
    .sram_write_data (history_write_data)
  );

  // Report the sweep and memory traffic
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_busy    <= 1'b0;
      memory_active <= 1'b0;
    end else begin
      sweep_busy    <= sweep_hold;
      memory_active <= factor_active || history_active;
    end
  end

endmodule
