// Top scan shift bench

`timescale 1ns / 1ps

module mti_top_scan_tb #(
  parameter bit FINISH = 1'b1
);

  logic        clk = 1'b0;
  logic [50:0] scan_in;
  logic [50:0] scan_out;

  // Shift both domains at 100 MHz in phase, because no chain crosses between them
  always #5 clk = ~clk;

  // Hold test_mode and scan_en high and leave every functional input unknown
  mti_top u_top (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .in_valid   (1'bx),
    .in_ready   (),
    .in_i       (16'hxxxx),
    .in_q       (16'hxxxx),
    .in_bin     (11'bxxxxxxxxxxx),
    .out_valid  (),
    .out_ready  (1'bx),
    .out_i      (),
    .out_q      (),
    .out_power  (),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .reg_req    (1'bx),
    .reg_we     (1'bx),
    .reg_addr   (16'hxxxx),
    .reg_wdata  (32'hxxxxxxxx),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic done;
  logic passed;

  scan_shift_check #(
    .NAME   ("mti_top"),
    .CHAINS (51)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
  );

  // End the run when the checker is done, unless a bench of both levels does
  if (FINISH) begin : g_finish
    initial begin
      wait (done);
      if (!passed) begin
        $fatal(1, "scan_shift_check: mti_top: chains failed");
      end
      $finish;
    end
  end

endmodule
