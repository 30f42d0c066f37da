// Configuration and status crossing

module mti_cfg_cdc #(
  parameter int STATUS_WIDTH = 163
) (
  // Register clock side
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    cfg_enable,
  input  logic [1:0]              cfg_k_sel,
  input  logic                    clear_start,
  output logic                    clear_busy,
  output logic [STATUS_WIDTH-1:0] mirror,
  output logic                    mirror_valid,
  output logic                    core_in_reset,

  // Core clock side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_reset_state_n,
  output logic                    core_enable,
  output logic [1:0]              core_k_sel,
  output logic                    clear_request,
  input  logic                    clear_done,
  input  logic                    status_enable,
  input  logic [STATUS_WIDTH-1:0] status
);

  // Synchronizers into the core clock
  logic config_request;
  logic config_request_core;
  logic clear_level;
  logic status_acknowledge;
  logic status_acknowledge_core;

  mti_sync u_config_request_sync (
    .clk      (core_clk),
    .async_in (config_request),
    .sync_out (config_request_core)
  );

  mti_sync u_clear_request_sync (
    .clk      (core_clk),
    .async_in (clear_level),
    .sync_out (clear_request)
  );

  mti_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_core)
  );

  // Synchronizers into the register clock
  logic config_acknowledge;
  logic config_acknowledge_cfg;
  logic status_request;
  logic status_request_cfg;
  logic clear_done_cfg;

  mti_sync u_config_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_cfg)
  );

  mti_sync u_status_request_sync (
    .clk      (cfg_clk),
    .async_in (status_request),
    .sync_out (status_request_cfg)
  );

  mti_sync u_clear_done_sync (
    .clk      (cfg_clk),
    .async_in (clear_done),
    .sync_out (clear_done_cfg)
  );

  // The register clock samples the core clock's synchronized reset, in test mode too, so that this crossing always
  // starts at a register: from the reset pin it would carry the pin's whole input budget.
  logic core_out_of_reset_cfg;

  mti_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .async_in (core_reset_state_n),
    .sync_out (core_out_of_reset_cfg)
  );

  assign core_in_reset = !core_out_of_reset_cfg;

  // Send the configuration again after every handshake
  logic [2:0] config_hold;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_request <= 1'b0;
    end else if (!config_request && !config_acknowledge_cfg) begin
      config_request <= 1'b1;
    end else if (config_request && config_acknowledge_cfg) begin
      config_request <= 1'b0;
    end
  end

  // Load the held data only while the request is low, so that it is stable whenever the core may capture it
  always_ff @(posedge cfg_clk) begin
    if (!config_request && !config_acknowledge_cfg) begin
      config_hold <= {cfg_k_sel, cfg_enable};
    end
  end

  // Capture the configuration in the core
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
      core_enable        <= 1'b1;
      core_k_sel         <= 2'd2;
    end else if (config_request_core && !config_acknowledge) begin
      config_acknowledge <= 1'b1;
      {core_k_sel, core_enable} <= config_hold;
    end else if (!config_request_core && config_acknowledge) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Send the status again after every handshake
  logic [STATUS_WIDTH-1:0] status_hold;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_core && status_enable) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!status_request && !status_acknowledge_core && status_enable) begin
      status_hold <= status;
    end
  end

  // Capture the status in the mirror
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_acknowledge <= 1'b0;
      mirror_valid       <= 1'b0;
      mirror             <= '0;
    end else if (status_request_cfg && !status_acknowledge) begin
      status_acknowledge <= 1'b1;
      mirror_valid       <= 1'b1;
      mirror             <= status_hold;
    end else if (!status_request_cfg && status_acknowledge) begin
      status_acknowledge <= 1'b0;
    end
  end

  // Hold the clear request until the core shows its done level
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_level <= 1'b0;
    end else if (clear_start && !clear_busy) begin
      clear_level <= 1'b1;
    end else if (clear_done_cfg) begin
      clear_level <= 1'b0;
    end
  end

  assign clear_busy = clear_level || clear_done_cfg;

endmodule
