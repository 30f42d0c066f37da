// Scan shift checker

module scan_shift_check #(
  parameter string NAME = "mti_lane",
  parameter int    CHAINS = 4,
  parameter int    MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  logic              finished = 1'b0;
  logic              all_passed = 1'b0;
  int                out_bit [CHAINS];
  int                length [CHAINS];
  logic              parity [CHAINS];
  logic [CHAINS-1:0] applied [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [31:0]       state [CHAINS];
  int                cycles;
  int                longest;
  int                failed;
  int                seed;
  string             chains_file;

  assign done = finished;
  assign passed = all_passed;

  function automatic string polarity_name(logic inverted);
    if (inverted) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Check that the bit applied in cycle m - delay emerges in cycle m, with the given polarity
  function automatic int first_mismatch(int chain, int delay, logic polarity);
    for (int m = delay; m < cycles; m++) begin
      if (observed[m][out_bit[chain]] !== (applied[m - delay][chain] ^ polarity)) begin
        return m;
      end
    end
    return -1;
  endfunction

  initial begin
    int file;
    int index;
    int out_index;
    int chain_length;
    int chain_parity;

    // Read the expected length and polarity of each chain
    if (!$value$plusargs({NAME, "_chains=%s"}, chains_file)) begin
      $fatal(1, "scan_shift_check: %s: no +%s_chains=FILE", NAME, NAME);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_check: %s: cannot open %s", NAME, chains_file);
    end
    while ($fscanf(file, "%d %d %d %d\n", index, out_index, chain_length, chain_parity) == 4) begin
      if (index < 0 || index >= CHAINS || out_index < 0 || out_index >= CHAINS) begin
        $fatal(1, "scan_shift_check: %s: chain %0d -> %0d outside the %0d scan ports", NAME, index, out_index,
               CHAINS);
      end
      out_bit[index] = out_index;
      length[index] = chain_length;
      parity[index] = chain_parity[0];
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $fatal(1, "scan_shift_check: %s: %s gives no length for scan_in[%0d]", NAME, chains_file, c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end

    // Size the pattern to pass 64 bits more than the longest chain through every chain
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_check: %s: the longest chain (%0d) needs %0d cycles, above %0d", NAME, longest, cycles,
             MAX_CYCLES);
    end
    $display("scan_shift_check: %s: %0d chains, longest %0d flops, %0d shift cycles, seed %0d", NAME, CHAINS, longest,
             cycles, seed);
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = (seed * 32'h0001_0DCD + c * 32'h9E37_79B9) | 32'h1;
    end

    // Apply one bit a cycle to every chain and sample every output at the falling edge
    scan_in = '0;
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      observed[m] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        applied[m][c] = state[c][0];
        state[c] = state[c][0] ? ((state[c] >> 1) ^ 32'h8020_0003) : (state[c] >> 1);
      end
      scan_in = applied[m];
      if ((m + 1) % 1000 == 0) begin
        $display("scan_shift_check: %s: %0d of %0d cycles shifted", NAME, m + 1, cycles);
      end
    end

    // Compare every chain with its expected length and polarity
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int unknown;
      int mismatch;
      int found_delay;
      logic found_polarity;

      unknown = -1;
      for (int m = length[c]; m < cycles; m++) begin
        if ($isunknown(observed[m][out_bit[c]])) begin
          unknown = m;
          break;
        end
      end
      mismatch = first_mismatch(c, length[c], parity[c]);
      if (unknown >= 0) begin
        $display("scan_shift_check: %s: FAIL scan_in[%0d] -> scan_out[%0d]: X or Z at scan_out in cycle %0d", NAME,
                 c, out_bit[c], unknown);
        failed++;
      end else if (mismatch >= 0) begin
        found_delay = -1;
        found_polarity = 1'b0;
        for (int delay = 0; delay < cycles - 64 && found_delay < 0; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (found_delay < 0 && first_mismatch(c, delay, polarity[0]) < 0) begin
              found_delay = delay;
              found_polarity = polarity[0];
            end
          end
        end
        if (found_delay >= 0) begin
          $write("scan_shift_check: %s: FAIL scan_in[%0d] -> scan_out[%0d]: ", NAME, c, out_bit[c]);
          $display("the pattern emerges after %0d cycles %s, expected after %0d %s", found_delay,
                   polarity_name(found_polarity), length[c], polarity_name(parity[c]));
        end else begin
          $write("scan_shift_check: %s: FAIL scan_in[%0d] -> scan_out[%0d]: ", NAME, c, out_bit[c]);
          $display("first mismatch in cycle %0d, and no length reproduces the pattern", mismatch);
        end
        failed++;
      end else begin
        $display("scan_shift_check: %s: ok   scan_in[%0d] -> scan_out[%0d]: %0d flops, %s", NAME, c, out_bit[c],
                 length[c], polarity_name(parity[c]));
      end
    end
    if (failed) begin
      $display("scan_shift_check: %s: FAIL, %0d of %0d chains", NAME, failed, CHAINS);
    end else begin
      $display("scan_shift_check: %s: PASS, %0d chains", NAME, CHAINS);
    end
    all_passed = (failed == 0);
    finished = 1'b1;
  end

endmodule
