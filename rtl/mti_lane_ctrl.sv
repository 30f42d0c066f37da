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
  input  logic [15:0]           fac_energy,

  // History memory
  output logic                  his_req,
  output logic                  his_we,
  output logic [6:0]            his_addr,
  output logic [112:0]          his_wdata,
  input  logic                  his_gnt,
  input  logic [112:0]          his_rdata,

  // Frame and bins in flight
  output logic [5:0]            frame,
  output logic                  frame_last,
  output logic [3:0]            slot_run,
  output logic [31:0]           sample,

  // Stages
  output logic                  stage1_start,
  output logic [1:0]            stage1_k,
  output logic                  stage2_start,
  output logic [1:0]            stage2_k,
  output logic                  stage3_start,
  output logic [1:0]            stage3_k,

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

  // Renormalized rows
  input  logic [15:0]           renorm_part,
  input  logic                  renorm_row2_shift,
  input  logic                  renorm_row3_shift,
  input  logic                  renorm_done,
  input  logic [111:0]          renorm_row1_word,
  input  logic [4:0]            renorm_exponent1,
  input  logic [4:0]            renorm_exponent2,
  input  logic [4:0]            renorm_exponent3,
  input  logic                  renorm_saturated1,
  input  logic                  renorm_saturated2,
  input  logic                  renorm_saturated3,

  // Result queue
  output logic                  result_push,
  output logic [15:0]           result_i,
  output logic [15:0]           result_q,
  output logic [15:0]           result_power,
  input  logic [2:0]            queue_count,

  output logic                  sts_sat
);

  // Count the 64-cycle frame
  // Frame cycles 63, 62 to 63, and the stage starts are decoded a cycle
  // early, so that the wide enables that they drive start at registers.
  logic frame_end;
  logic frame_stage;
  logic frame_power;
  logic frame_stage2;
  logic frame_stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame        <= 6'd0;
      frame_last   <= 1'b0;
      frame_end    <= 1'b0;
      frame_stage  <= 1'b0;
      frame_power  <= 1'b0;
      frame_stage2 <= 1'b0;
      frame_stage3 <= 1'b0;
    end else begin
      frame        <= frame + 6'd1;
      frame_last   <= (frame == 6'd62);
      frame_end    <= (frame == 6'd61) | (frame == 6'd62);
      frame_stage  <= (frame == 6'd14);
      frame_power  <= (frame == 6'd21);
      frame_stage2 <= (frame == 6'd22);
      frame_stage3 <= (frame == 6'd26);
    end
  end

  // Read returns and the write-back
  logic       his_read_done;
  logic [1:0] count_next;
  logic       write_back;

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

  assign slot_run = slot_valid & slot_enable;
  assign sample   = slot_sample[0];

  // Release the oldest bin's word when both of its writes are granted
  // A pass-through bin's history write goes out early in its first frame,
  // before any write-back of that frame, so it is never taken for one.
  logic factor_written;
  logic history_written;
  logic write_done;
  logic written_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_written  <= 1'b0;
      history_written <= 1'b0;
    end else if (frame_last) begin
      factor_written  <= 1'b0;
      history_written <= 1'b0;
    end else begin
      if (fac_gnt & fac_we) begin
        factor_written <= 1'b1;
      end
      if (his_gnt & his_we & written_back) begin
        history_written <= 1'b1;
      end
    end
  end

  assign write_done = factor_written & history_written;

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

  // Read the factor word at launch and write it back once the last row and the power are in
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

  // Assemble the oldest bin's factor word in the write data pins
  // Row 1 arrives renormalized with its bin as the bin enters slot 3, rows
  // 2 and 3 part by part during the frame, and E' with the write-back. The
  // previous write is granted by then, and the pins are read only while a
  // write is outstanding.
  always_ff @(posedge clk) begin
    if (frame_last) begin
      fac_wdata[111:0] <= renorm_row1_word;
    end
  end

  always_ff @(posedge clk) begin
    if (renorm_row2_shift) begin
      fac_wdata[191:112] <= {renorm_part, fac_wdata[191:128]};
    end
  end

  always_ff @(posedge clk) begin
    if (renorm_row3_shift) begin
      fac_wdata[239:192] <= {renorm_part, fac_wdata[239:208]};
    end
  end

  always_ff @(posedge clk) begin
    if (fac_write) begin
      fac_wdata[255:240] <= power_energy_out;
    end
  end

  // Carry each bin's history to its write-back: x[n-1], x[n-2] and the next count
  logic [65:0] history1;
  logic [65:0] history2;
  logic [65:0] history3;
  logic [4:0]  exponent1_slot3;
  logic        saturated1_slot3;

  assign count_next = (his_rdata[97:96] == 2'd3) ? 2'd3 : his_rdata[97:96] + 2'd1;

  always_ff @(posedge clk) begin
    if (frame_last) begin
      history1         <= {count_next, his_rdata[63:0]};
      history2         <= history1;
      history3         <= history2;
      exponent1_slot3  <= renorm_exponent1;
      saturated1_slot3 <= renorm_saturated1;
    end
  end

  // Read the history word at launch
  // A pass-through bin writes it back as soon as the read data is in, with
  // the exponents that it read. An enabled bin writes it with its factor
  // word, with the exponents of its new rows, stored as 31 - e.
  logic early_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      his_read_done <= 1'b0;
    end else begin
      his_read_done <= his_gnt & ~his_we;
    end
  end

  assign early_write = his_read_done & ~slot_enable[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      his_req <= 1'b0;
    end else begin
      his_req <= launch | early_write | fac_write;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      his_we   <= 1'b0;
      his_addr <= head.addr;
    end else if (early_write) begin
      his_we   <= 1'b1;
      his_addr <= slot_addr[0];
    end else if (fac_write) begin
      his_we   <= 1'b1;
      his_addr <= slot_addr[3];
    end
  end

  always_ff @(posedge clk) begin
    if (early_write) begin
      his_wdata <= {his_rdata[112:98], count_next, his_rdata[63:0], slot_sample[0]};
    end else if (fac_write) begin
      his_wdata <= {~renorm_exponent3, ~renorm_exponent2, ~exponent1_slot3, history3, slot_sample[3]};
    end
  end

  // Start stage 1 in frame cycle 16, the power unit in 23, stages 2 and 3 in 24 and 28
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_start <= 1'b0;
      stage2_start <= 1'b0;
      stage3_start <= 1'b0;
      power_start  <= 1'b0;
    end else begin
      stage1_start <= frame_stage & slot_run[0];
      stage2_start <= frame_stage2 & slot_run[1];
      stage3_start <= frame_stage3 & slot_run[2];
      power_start  <= frame_power & slot_run[3];
    end
  end

  assign stage1_k = slot_k[0];
  assign stage2_k = slot_k[1];
  assign stage3_k = slot_k[2];
  assign power_k  = slot_k[3];

  // Carry the stored power
  logic [15:0] slot1_energy;
  logic [15:0] slot2_energy;
  logic [15:0] slot3_energy;

  always_ff @(posedge clk) begin
    if (frame_last) begin
      slot1_energy <= fac_energy;
      slot2_energy <= slot1_energy;
      slot3_energy <= slot2_energy;
    end
  end

  assign power_energy = slot3_energy;

  // Wait for the oldest bin's last row and its power
  // A pass-through bin runs no stage and leaves in frame cycle 16. The
  // write-back pulse is a register because it loads the write data, and it
  // is kept out of cycles 62 and 63 so that it never meets a launch.
  logic rows_seen;
  logic power_seen;
  logic parts_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_seen    <= 1'b0;
      power_seen   <= 1'b0;
      written_back <= 1'b0;
    end else if (frame_last) begin
      rows_seen    <= 1'b0;
      power_seen   <= 1'b0;
      written_back <= 1'b0;
    end else begin
      if (renorm_done) begin
        rows_seen <= 1'b1;
      end
      if (power_done) begin
        power_seen <= 1'b1;
      end
      if (write_back) begin
        written_back <= 1'b1;
      end
    end
  end

  assign parts_ready = slot_enable[3] ? ((rows_seen | renorm_done) & (power_seen | power_done)) : frame_stage;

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
                 & (saturated1_slot3 | renorm_saturated2 | renorm_saturated3
                    | (~slot_warm[3] & (power_res_sat | power_energy_sat)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_sat <= 1'b0;
    end else begin
      sts_sat <= write_back & bin_sat;
    end
  end

endmodule
