// Clear and reset sweep sequence

module mti_clear_control #(
  parameter int PAIRS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // Clear handshake levels
  input  logic             clear_request,
  output logic             clear_done,

  // Traffic state
  input  logic             dispatch_idle,
  input  logic             merge_idle,
  input  logic [PAIRS-1:0] memory_active,
  input  logic [PAIRS-1:0] sweep_busy,

  // Sequence outputs
  output logic             input_enable,
  output logic             sweep_start,
  output logic             sticky_clear,
  output logic             status_enable
);

  localparam int QUIET_CYCLES = 32;
  localparam int SWEEP_GUARD = 8;

  typedef enum logic [1:0] {
    START,
    SWEEP,
    RUN,
    DRAIN
  } state_t;

  // Register the reset at the sequence
  // Keep this copy apart from the other modules' copies, which synthesis would otherwise merge into one flop.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  state_t     state;
  logic [5:0] count;
  logic       clearing;
  logic       finished;
  logic       memory_quiet;
  logic       sweeping;

  // Register the traffic state from the bands
  logic             dispatch_idle_q;
  logic             merge_idle_q;
  logic [PAIRS-1:0] memory_active_q;
  logic [PAIRS-1:0] sweep_busy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_idle_q <= 1'b0;
      merge_idle_q    <= 1'b0;
      memory_active_q <= '0;
      sweep_busy_q    <= '0;
    end else begin
      dispatch_idle_q <= dispatch_idle;
      merge_idle_q    <= merge_idle;
      memory_active_q <= memory_active;
      sweep_busy_q    <= sweep_busy;
    end
  end

  // Combine the traffic state a cycle later, away from the long wires
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_quiet <= 1'b0;
      sweeping     <= 1'b0;
    end else begin
      memory_quiet <= dispatch_idle_q && merge_idle_q && (memory_active_q == '0);
      sweeping     <= (sweep_busy_q != '0);
    end
  end

  // Step the sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= START;
      count         <= 6'd0;
      clearing      <= 1'b0;
      finished      <= 1'b0;
      clear_done    <= 1'b0;
      sweep_start   <= 1'b0;
      sticky_clear  <= 1'b0;
      status_enable <= 1'b0;
    end else begin
      sweep_start  <= 1'b0;
      sticky_clear <= 1'b0;
      case (state)
        START: begin
          sweep_start <= 1'b1;
          count       <= 6'd0;
          state       <= SWEEP;
        end
        SWEEP: begin
          if (count != 6'(SWEEP_GUARD)) begin
            count <= count + 6'd1;
          end else if (!sweeping) begin
            sticky_clear  <= clearing;
            finished      <= clearing;
            clearing      <= 1'b0;
            status_enable <= 1'b1;
            state         <= RUN;
          end
        end
        RUN: begin
          if (clear_request && !clear_done) begin
            clear_done <= 1'b1;
            clearing   <= 1'b1;
            count      <= 6'd0;
            state      <= DRAIN;
          end else if (clear_done && finished && !clear_request) begin
            clear_done <= 1'b0;
            finished   <= 1'b0;
          end
        end
        DRAIN: begin
          // Wait for a quiet spell, so that the last factor write of every lane is granted
          if (!memory_quiet) begin
            count <= 6'd0;
          end else if (count != 6'(QUIET_CYCLES - 1)) begin
            count <= count + 6'd1;
          end else begin
            state <= START;
          end
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  assign input_enable = (state == RUN);

endmodule
