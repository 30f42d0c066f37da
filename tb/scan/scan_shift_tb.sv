// Scan shift bench of both levels

`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift the tile alone and the top in one run, so that the tile is compiled once
  mti_lane_scan_tb #(
    .FINISH (1'b0)
  ) u_lane_bench ();

  mti_top_scan_tb #(
    .FINISH (1'b0)
  ) u_top_bench ();

  initial begin
    wait (u_lane_bench.done && u_top_bench.done);
    if (!(u_lane_bench.passed && u_top_bench.passed)) begin
      $fatal(1, "scan_shift_check: chains failed");
    end
    $finish;
  end

endmodule
