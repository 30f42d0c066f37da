// Lane tile scan shift bench

`timescale 1ns / 1ps

module mti_lane_scan_tb #(
  parameter bit FINISH = 1'b1
);

  logic       core_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift at 100 MHz
  always #5 core_clk = ~core_clk;

  // Hold test_mode and scan_en high and leave every functional input unknown
  mti_lane u_lane (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .bin_valid  (1'bx),
    .bin_ready  (),
    .bin_i      (16'hxxxx),
    .bin_q      (16'hxxxx),
    .bin_addr   (7'bxxxxxxx),
    .res_valid  (),
    .res_ready  (1'bx),
    .res_i      (),
    .res_q      (),
    .res_power  (),
    .fac_req    (),
    .fac_gnt    (1'bx),
    .fac_we     (),
    .fac_addr   (),
    .fac_wdata  (),
    .fac_rdata  ({256{1'bx}}),
    .his_req    (),
    .his_gnt    (1'bx),
    .his_we     (),
    .his_addr   (),
    .his_wdata  (),
    .his_rdata  ({113{1'bx}}),
    .ctl_k      (2'bxx),
    .ctl_enable (1'bx),
    .sts_sat    (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic done;
  logic passed;

  scan_shift_check #(
    .NAME   ("mti_lane"),
    .CHAINS (4)
  ) u_check (
    .clk      (core_clk),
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
        $fatal(1, "scan_shift_check: mti_lane: chains failed");
      end
      $finish;
    end
  end

endmodule
