// SRAM port of a lane pair

module mti_pair_port #(
  parameter int WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Clear sweep
  input  logic                  sweep_hold,
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_address,

  // Lane pins, lane 2p at index 0
  input  logic [1:0]            request,
  output logic [1:0]            grant,
  input  logic [1:0]            write,
  input  logic [1:0][6:0]       address,
  input  logic [1:0][WIDTH-1:0] write_data,
  output logic                  active,

  // SRAM pins
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [WIDTH-1:0]      sram_write_data
);

  logic [1:0] pending;
  logic [1:0] waiting;
  logic [1:0] choice;
  logic [1:0] pending_next;
  logic       older;

  assign waiting = pending | request;

  // Serve the older request, lane 2p first on a tie
  always_comb begin
    choice = 2'b00;
    if (!sweep_hold) begin
      if (pending == 2'b11) begin
        choice = older ? 2'b10 : 2'b01;
      end else if (pending[0]) begin
        choice = 2'b01;
      end else if (pending[1]) begin
        choice = 2'b10;
      end else if (request[0]) begin
        choice = 2'b01;
      end else if (request[1]) begin
        choice = 2'b10;
      end
    end
  end

  assign pending_next = waiting & ~choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      older   <= 1'b0;
      grant   <= 2'b00;
      active  <= 1'b0;
    end else begin
      pending <= pending_next;
      grant   <= choice;
      active  <= (waiting != 2'b00) || (grant != 2'b00);
      if (pending != 2'b11) begin
        older <= (pending == 2'b10);
      end
    end
  end

  // Drive the SRAM from the granted lane's pins in the grant cycle
  always_comb begin
    sram_enable     = (grant != 2'b00) || sweep_active;
    sram_write      = sweep_active || (grant[0] && write[0]) || (grant[1] && write[1]);
    sram_address    = sweep_active ? sweep_address : {grant[1], grant[1] ? address[1] : address[0]};
    // Select with the one-hot grant, which is zero during the sweep, so that the sweep writes 0
    sram_write_data = ({WIDTH{grant[0]}} & write_data[0]) | ({WIDTH{grant[1]}} & write_data[1]);
  end

endmodule
