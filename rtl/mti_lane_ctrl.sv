// Lane controller

module mti_lane_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,

  // Sample input, registered at the pins
  input  logic                  bin_valid,
  input  logic [15:0]           bin_i,
  input  logic [15:0]           bin_q,
  input  logic [6:0]            bin_addr,
  input  logic [1:0]            ctl_k,
  input  logic                  ctl_enable,
  output logic                  bin_ready,

  // Factor memory
  output logic                  fac_req,
  output logic                  fac_we,
  output logic [6:0]            fac_addr,
  output logic [255:0]          fac_wdata,
  input  logic                  fac_gnt,
  input  logic [255:0]          fac_rdata,

  // History memory
  output logic                  his_req,
  output logic                  his_we,
  output logic [6:0]            his_addr,
  output logic [97:0]           his_wdata,
  input  logic                  his_gnt,
  input  logic [97:0]           his_rdata,

  // Stage 1
  output logic                  stage1_start,
  output logic [1:0]            stage1_k,
  output logic [3:0][19:0]      stage1_row_re,
  output logic [3:0][19:0]      stage1_row_im,
  output logic [15:0]           stage1_diag,
  output logic [2:0][15:0]      stage1_elem_re,
  output logic [2:0][15:0]      stage1_elem_im,
  input  logic [15:0]           stage1_diag_out,
  input  logic [2:0][15:0]      stage1_elem_out_re,
  input  logic [2:0][15:0]      stage1_elem_out_im,
  input  logic                  stage1_sat,

  // Stage 2
  output logic                  stage2_start,
  output logic [1:0]            stage2_k,
  output logic [15:0]           stage2_diag,
  output logic [1:0][15:0]      stage2_elem_re,
  output logic [1:0][15:0]      stage2_elem_im,
  input  logic [15:0]           stage2_diag_out,
  input  logic [1:0][15:0]      stage2_elem_out_re,
  input  logic [1:0][15:0]      stage2_elem_out_im,
  input  logic                  stage2_sat,

  // Stage 3
  output logic                  stage3_start,
  output logic [1:0]            stage3_k,
  output logic [15:0]           stage3_diag,
  output logic [0:0][15:0]      stage3_elem_re,
  output logic [0:0][15:0]      stage3_elem_im,
  input  logic [15:0]           stage3_diag_out,
  input  logic [0:0][15:0]      stage3_elem_out_re,
  input  logic [0:0][15:0]      stage3_elem_out_im,
  input  logic                  stage3_sat,
  input  logic                  stage3_factor_valid,

  // Residual power unit
  output logic                  power_start,
  output logic [1:0]            power_k,
  output logic [15:0]           power_energy,
  input  logic                  power_done,
  input  logic [15:0]           power_res_re,
  input  logic [15:0]           power_res_im,
  input  logic                  power_res_sat,
  input  logic [15:0]           power_energy_out,
  input  logic                  power_energy_sat,

  // Result queue
  output logic                  result_push,
  output logic [15:0]           result_i,
  output logic [15:0]           result_q,
  output logic [15:0]           result_power,
  input  logic [2:0]            queue_count,

  output logic                  sts_sat
);

  // Round a sample to the array scale, round(x, 3) in 20 bits
  function automatic logic [19:0] snapshot(input logic [15:0] sample);
    logic [16:0] biased;
    biased = {sample[15], sample} + (sample[15] ? 17'd3 : 17'd4);
    return {{6{biased[16]}}, biased[16:3]};
  endfunction

  // Count the 64-cycle frame
  // Frame cycles 63, 62 to 63, and 15 are decoded a cycle early, so that
  // the wide enables that they drive start at registers.
  logic [5:0] frame;
  logic       frame_last;
  logic       frame_end;
  logic       frame_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame       <= 6'd0;
      frame_last  <= 1'b0;
      frame_end   <= 1'b0;
      frame_stage <= 1'b0;
    end else begin
      frame       <= frame + 6'd1;
      frame_last  <= (frame == 6'd62);
      frame_end   <= (frame == 6'd61) | (frame == 6'd62);
      frame_stage <= (frame == 6'd14);
    end
  end

  // Read returns, collected rows and the write-back
  logic         his_read_done;
  logic [1:0]   count_next;
  logic         write_back;
  logic [111:0] stage1_row_new;
  logic [79:0]  stage2_row_new;
  logic [111:0] slot2_row1_new;
  logic [111:0] slot3_row1_new;
  logic [79:0]  slot3_row2_new;
  logic         slot2_row1_sat;
  logic         slot3_row1_sat;
  logic         slot3_row2_sat;

  // Sample entries: enable, k, word, Q, I
  typedef struct packed {
    logic        enable;
    logic [1:0]  k_sel;
    logic [6:0]  addr;
    logic [15:0] x_q;
    logic [15:0] x_i;
  } sample_t;

  sample_t incoming;
  sample_t head;
  sample_t tail;
  logic    head_valid;
  logic    tail_valid;
  logic    head_valid_next;
  logic    tail_valid_next;
  logic    launch;
  logic    alive;

  assign incoming = {ctl_enable, ctl_k, bin_addr, bin_q, bin_i};

  // Fill and drain the two-entry input buffer
  always_comb begin
    if (launch) begin
      head_valid_next = tail_valid | bin_valid;
      tail_valid_next = tail_valid & bin_valid;
    end else begin
      head_valid_next = head_valid | bin_valid;
      tail_valid_next = tail_valid | (head_valid & bin_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      head <= tail_valid ? tail : incoming;
      tail <= incoming;
    end else begin
      if (!head_valid) begin
        head <= incoming;
      end
      if (head_valid & !tail_valid) begin
        tail <= incoming;
      end
    end
  end

  // Hold bin_ready low for one more cycle after reset so that it rises two cycles after the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive     <= 1'b0;
      bin_ready <= 1'b0;
    end else begin
      alive     <= 1'b1;
      bin_ready <= alive & ~(head_valid_next & tail_valid_next);
    end
  end

  // Bins in flight, slot n holding the bin launched n frames ago
  logic [3:0]       slot_valid;
  logic [3:0]       slot_enable;
  logic [3:0]       slot_warm;
  logic [3:0][1:0]  slot_k;
  logic [3:0][6:0]  slot_addr;
  logic [3:0][31:0] slot_sample;
  logic             write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else if (frame_last) begin
      slot_valid <= {slot_valid[2:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      slot_enable <= {slot_enable[2:0], head.enable};
      slot_k      <= {slot_k[2:0], head.k_sel};
      slot_addr   <= {slot_addr[2:0], head.addr};
      slot_sample <= {slot_sample[2:0], head.x_q, head.x_i};
      slot_warm   <= {slot_warm[2:0], 1'b1};
    end else if (his_read_done) begin
      slot_warm[0] <= (his_rdata[97:96] != 2'd3);
    end
  end

  // Release the oldest bin's word when its factor write is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else if (frame_last) begin
      write_done <= 1'b0;
    end else if (fac_gnt & fac_we) begin
      write_done <= 1'b1;
    end
  end

  // Check the head against the words in flight and the result queue's room
  logic [3:0] locked;
  logic [3:0] matched;
  logic [3:0] committed;
  logic       launch_ok;

  assign locked    = slot_valid & slot_enable & {~write_done, 3'b111};
  assign committed = {1'b0, queue_count} + {3'd0, slot_valid[0]} + {3'd0, slot_valid[1]} + {3'd0, slot_valid[2]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      matched[i] = (head.addr == slot_addr[i]);
    end
  end

  // Decide one cycle ahead of the frame boundary
  // A word released in the last two cycles of a frame therefore waits one more frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ok <= 1'b0;
    end else begin
      launch_ok <= head_valid & ~|(locked & matched) & (committed < 4'd5);
    end
  end

  assign launch = frame_last & launch_ok;

  // Read the factor word at launch and write it back once stage 3 and the power unit are done
  logic fac_write;

  assign fac_write = write_back & slot_enable[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fac_req <= 1'b0;
    end else begin
      fac_req <= launch | fac_write;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fac_we   <= 1'b0;
      fac_addr <= head.addr;
    end else if (fac_write) begin
      fac_we   <= 1'b1;
      fac_addr <= slot_addr[3];
    end
  end

  always_ff @(posedge clk) begin
    if (fac_write) begin
      fac_wdata <= {power_energy_out, stage3_elem_out_im[0], stage3_elem_out_re[0], stage3_diag_out,
                    slot3_row2_new, slot3_row1_new};
    end
  end

  // Read the history word at launch and write it as soon as the read data is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      his_read_done <= 1'b0;
    end else begin
      his_read_done <= his_gnt & ~his_we;
    end
  end

  assign count_next = (his_rdata[97:96] == 2'd3) ? 2'd3 : his_rdata[97:96] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      his_req <= 1'b0;
    end else begin
      his_req <= launch | his_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      his_we   <= 1'b0;
      his_addr <= head.addr;
    end else if (his_read_done) begin
      his_we   <= 1'b1;
      his_addr <= slot_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (his_read_done) begin
      his_wdata <= {count_next, his_rdata[63:0], slot_sample[0]};
    end
  end

  // Form stage 1's row from the history and the new sample
  // Stage 1 latches the row at start, and the history read data and the
  // sample stay put until the next launch, so the row needs no register.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      stage1_row_re[j] = snapshot(his_rdata[32 * j +: 16]);
      stage1_row_im[j] = snapshot(his_rdata[32 * j + 16 +: 16]);
    end
    stage1_row_re[3] = snapshot(slot_sample[0][15:0]);
    stage1_row_im[3] = snapshot(slot_sample[0][31:16]);
  end

  // Start the stages and the power unit in frame cycle 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_start <= 1'b0;
      stage2_start <= 1'b0;
      stage3_start <= 1'b0;
      power_start  <= 1'b0;
    end else begin
      stage1_start <= frame_stage & slot_valid[0] & slot_enable[0];
      stage2_start <= frame_stage & slot_valid[1] & slot_enable[1];
      stage3_start <= frame_stage & slot_valid[2] & slot_enable[2];
      power_start  <= frame_stage & slot_valid[3] & slot_enable[3];
    end
  end

  assign stage1_k = slot_k[0];
  assign stage2_k = slot_k[1];
  assign stage3_k = slot_k[2];
  assign power_k  = slot_k[3];

  // Carry the factor rows that later stages read
  logic [79:0]  slot1_row2;
  logic [47:0]  slot1_row3;
  logic [47:0]  slot2_row3;
  logic [15:0]  slot1_energy;
  logic [15:0]  slot2_energy;
  logic [15:0]  slot3_energy;

  always_ff @(posedge clk) begin
    if (frame_last) begin
      slot1_row2   <= fac_rdata[191:112];
      slot1_row3   <= fac_rdata[239:192];
      slot2_row3   <= slot1_row3;
      slot1_energy <= fac_rdata[255:240];
      slot2_energy <= slot1_energy;
      slot3_energy <= slot2_energy;
    end
  end

  assign stage1_diag = fac_rdata[15:0];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      stage1_elem_re[j] = fac_rdata[16 + 32 * j +: 16];
      stage1_elem_im[j] = fac_rdata[32 + 32 * j +: 16];
    end
    stage2_diag = slot1_row2[15:0];
    for (int j = 0; j < 2; j++) begin
      stage2_elem_re[j] = slot1_row2[16 + 32 * j +: 16];
      stage2_elem_im[j] = slot1_row2[32 + 32 * j +: 16];
    end
    stage3_diag       = slot2_row3[15:0];
    stage3_elem_re[0] = slot2_row3[31:16];
    stage3_elem_im[0] = slot2_row3[47:32];
  end

  assign power_energy = slot3_energy;

  // Collect the new factor rows as each stage finishes
  assign stage1_row_new = {stage1_elem_out_im[2], stage1_elem_out_re[2], stage1_elem_out_im[1], stage1_elem_out_re[1],
                           stage1_elem_out_im[0], stage1_elem_out_re[0], stage1_diag_out};
  assign stage2_row_new = {stage2_elem_out_im[1], stage2_elem_out_re[1], stage2_elem_out_im[0], stage2_elem_out_re[0],
                           stage2_diag_out};

  always_ff @(posedge clk) begin
    if (frame_last) begin
      slot2_row1_new <= stage1_row_new;
      slot2_row1_sat <= stage1_sat;
      slot3_row1_new <= slot2_row1_new;
      slot3_row1_sat <= slot2_row1_sat;
      slot3_row2_new <= stage2_row_new;
      slot3_row2_sat <= stage2_sat;
    end
  end

  // Wait for the oldest bin's last factor row and its power
  // A pass-through bin runs no stage and leaves in frame cycle 16. The
  // write-back pulse is a register because it loads the 256-bit write data,
  // and it is kept out of cycle 63 so that it never meets a launch.
  logic factor_seen;
  logic power_seen;
  logic written_back;
  logic parts_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_seen  <= 1'b0;
      power_seen   <= 1'b0;
      written_back <= 1'b0;
    end else if (frame_last) begin
      factor_seen  <= 1'b0;
      power_seen   <= 1'b0;
      written_back <= 1'b0;
    end else begin
      if (stage3_factor_valid) begin
        factor_seen <= 1'b1;
      end
      if (power_done) begin
        power_seen <= 1'b1;
      end
      if (write_back) begin
        written_back <= 1'b1;
      end
    end
  end

  assign parts_ready = slot_enable[3] ? ((factor_seen | stage3_factor_valid) & (power_seen | power_done))
                                      : frame_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back <= 1'b0;
    end else begin
      write_back <= slot_valid[3] & ~written_back & ~write_back & ~frame_end & parts_ready;
    end
  end

  // Hand the oldest bin's result to the queue
  logic bin_sat;

  assign result_push = write_back;

  always_comb begin
    result_i     = power_res_re;
    result_q     = power_res_im;
    result_power = power_energy_out;
    if (!slot_enable[3]) begin
      result_i     = slot_sample[3][15:0];
      result_q     = slot_sample[3][31:16];
      result_power = 16'd0;
    end else if (slot_warm[3]) begin
      result_i     = 16'd0;
      result_q     = 16'd0;
      result_power = 16'd0;
    end
  end

  // Count a saturation, of the factor alone for a warm-up bin
  assign bin_sat = slot_enable[3]
                 & (slot3_row1_sat | slot3_row2_sat | stage3_sat
                    | (~slot_warm[3] & (power_res_sat | power_energy_sat)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_sat <= 1'b0;
    end else begin
      sts_sat <= write_back & bin_sat;
    end
  end

endmodule
