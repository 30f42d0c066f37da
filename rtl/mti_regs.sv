// Register file

module mti_regs #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic        enable,
  output logic [1:0]  k_sel,
  output logic        clear_start,

  // Status
  input  logic        clear_busy,
  input  logic        core_in_reset,
  input  logic        mirror_valid,
  input  logic        order_error,
  input  logic        range_error,
  input  logic        saturated,
  input  logic [31:0] bins_in,
  input  logic [31:0] bins_out,
  input  logic [31:0] sat_count,
  input  logic [31:0] range_count,
  input  logic [31:0] order_count
);

  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] FORGET      = 16'h0004;
  localparam logic [15:0] STATUS      = 16'h0008;
  localparam logic [15:0] BINS_IN     = 16'h000C;
  localparam logic [15:0] BINS_OUT    = 16'h0010;
  localparam logic [15:0] SAT_COUNT   = 16'h0014;
  localparam logic [15:0] RANGE_COUNT = 16'h0018;
  localparam logic [15:0] ORDER_COUNT = 16'h001C;
  localparam logic [15:0] LANE_COUNT  = 16'h0020;

  logic start;
  logic write;

  assign start = reg_req && !reg_ack;
  assign write = start && reg_we;

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      k_sel  <= 2'd2;
    end else if (write && (reg_addr == CTRL)) begin
      enable <= reg_wdata[0];
    end else if (write && (reg_addr == FORGET)) begin
      k_sel <= reg_wdata[1:0];
    end
  end

  assign clear_start = write && (reg_addr == CTRL) && reg_wdata[1];

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      CTRL:        read_value = {31'd0, enable};
      FORGET:      read_value = {30'd0, k_sel};
      STATUS:      read_value = {26'd0, mirror_valid, saturated, range_error, order_error, clear_busy, core_in_reset};
      BINS_IN:     read_value = bins_in;
      BINS_OUT:    read_value = bins_out;
      SAT_COUNT:   read_value = sat_count;
      RANGE_COUNT: read_value = range_count;
      ORDER_COUNT: read_value = order_count;
      LANE_COUNT:  read_value = 32'(LANES);
      default:     read_value = 32'd0;
    endcase
  end

  // Acknowledge every request one cycle after it is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      if (start) begin
        reg_rdata <= reg_we ? 32'd0 : read_value;
      end else if (!reg_req) begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
