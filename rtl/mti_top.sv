// Uberaba-MTI top level

module mti_top #(
  parameter int LANES = 12,
  parameter int SCAN_CHAINS = 4 * LANES + 3
) (
  // Core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Range-FFT input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [15:0]            in_i,
  input  logic [15:0]            in_q,
  input  logic [10:0]            in_bin,

  // Doppler output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q,
  output logic [15:0]            out_power,

  // Register clock and reset
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILES = 12;
  localparam int PAIRS = LANES / 2;
  localparam int STATUS_WIDTH = 5 * 32 + 3;
  localparam int ORDER_BITS = 7;

  // Stop the elaboration when the parameters differ from the tiles written out below
  if ((LANES != TILES) || (SCAN_CHAINS != 4 * TILES + 3)) begin : g_tile_count
    $error("mti_top holds %0d lane tiles, but LANES is %0d and SCAN_CHAINS is %0d", TILES, LANES, SCAN_CHAINS);
  end

  // Reset synchronizers, bypassed by the reset pins in test mode
  logic core_reset_sync_n;
  logic core_reset_n;
  logic cfg_reset_sync_n;
  logic cfg_reset_n;

  mti_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_sync_n)
  );

  mti_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .rst_n       (cfg_reset_sync_n)
  );

  assign core_reset_n = test_mode ? core_rst_n : core_reset_sync_n;
  assign cfg_reset_n  = test_mode ? cfg_rst_n : cfg_reset_sync_n;

  // Lane pins
  logic [LANES-1:0]        lane_bin_valid;
  logic [LANES-1:0]        lane_bin_ready;
  logic [LANES-1:0][15:0]  lane_bin_i;
  logic [LANES-1:0][15:0]  lane_bin_q;
  logic [LANES-1:0][6:0]   lane_bin_addr;
  logic [LANES-1:0][1:0]   lane_ctl_k;
  logic [LANES-1:0]        lane_ctl_enable;
  logic [LANES-1:0]        lane_res_valid;
  logic [LANES-1:0]        lane_res_ready;
  logic [LANES-1:0][15:0]  lane_res_i;
  logic [LANES-1:0][15:0]  lane_res_q;
  logic [LANES-1:0][15:0]  lane_res_power;
  logic [LANES-1:0]        lane_fac_req;
  logic [LANES-1:0]        lane_fac_gnt;
  logic [LANES-1:0]        lane_fac_we;
  logic [LANES-1:0][6:0]   lane_fac_addr;
  logic [LANES-1:0][255:0] lane_fac_wdata;
  logic [LANES-1:0]        lane_his_req;
  logic [LANES-1:0]        lane_his_gnt;
  logic [LANES-1:0]        lane_his_we;
  logic [LANES-1:0][6:0]   lane_his_addr;
  logic [LANES-1:0][112:0] lane_his_wdata;
  logic [LANES-1:0]        lane_sts_sat;

  // Core configuration and sequence
  logic             core_enable;
  logic [1:0]       core_k_sel;
  logic             clear_request;
  logic             clear_done;
  logic             input_enable;
  logic             sweep_start;
  logic             sticky_clear;
  logic             status_enable;
  logic             dispatch_idle;
  logic             merge_idle;
  logic [PAIRS-1:0] sweep_busy;
  logic [PAIRS-1:0] memory_active;

  // Dispatch
  logic       order_push;
  logic [3:0] order_lane;
  logic       order_null;
  logic       order_pop;
  logic       accept_event;
  logic       order_event;
  logic       range_event;

  mti_dispatch #(
    .LANES      (LANES),
    .ORDER_BITS (ORDER_BITS)
  ) u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_bin       (in_bin),
    .input_enable (input_enable),
    .idle         (dispatch_idle),
    .ctl_k        (core_k_sel),
    .ctl_enable   (core_enable),
    .bin_valid    (lane_bin_valid),
    .bin_ready    (lane_bin_ready),
    .bin_i        (lane_bin_i),
    .bin_q        (lane_bin_q),
    .bin_addr     (lane_bin_addr),
    .lane_k       (lane_ctl_k),
    .lane_enable  (lane_ctl_enable),
    .order_push   (order_push),
    .order_lane   (order_lane),
    .order_null   (order_null),
    .order_pop    (order_pop),
    .accept_event (accept_event),
    .order_event  (order_event),
    .range_event  (range_event)
  );

  // Merge
  logic deliver_event;

  mti_merge #(
    .LANES      (LANES),
    .ORDER_BITS (ORDER_BITS)
  ) u_merge (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .async_rst_n   (core_rst_n),
    .test_mode     (test_mode),
    .order_push    (order_push),
    .order_lane    (order_lane),
    .order_null    (order_null),
    .order_pop     (order_pop),
    .res_valid     (lane_res_valid),
    .res_ready     (lane_res_ready),
    .res_i         (lane_res_i),
    .res_q         (lane_res_q),
    .res_power     (lane_res_power),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_power     (out_power),
    .idle          (merge_idle),
    .deliver_event (deliver_event)
  );

  // Clear and reset sweep sequence
  mti_clear_control #(
    .PAIRS (PAIRS)
  ) u_clear_control (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .dispatch_idle (dispatch_idle),
    .merge_idle    (merge_idle),
    .memory_active (memory_active),
    .sweep_busy    (sweep_busy),
    .input_enable  (input_enable),
    .sweep_start   (sweep_start),
    .sticky_clear  (sticky_clear),
    .status_enable (status_enable)
  );

  // Counters and sticky errors
  logic [31:0] bins_in;
  logic [31:0] bins_out;
  logic [31:0] sat_count;
  logic [31:0] range_count;
  logic [31:0] order_count;
  logic        order_error;
  logic        range_error;
  logic        saturated;

  mti_status #(
    .LANES (LANES)
  ) u_status (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .accept_event  (accept_event),
    .deliver_event (deliver_event),
    .order_event   (order_event),
    .range_event   (range_event),
    .sts_sat       (lane_sts_sat),
    .sticky_clear  (sticky_clear),
    .bins_in       (bins_in),
    .bins_out      (bins_out),
    .sat_count     (sat_count),
    .range_count   (range_count),
    .order_count   (order_count),
    .order_error   (order_error),
    .range_error   (range_error),
    .saturated     (saturated)
  );

  // Crossing between the register and core clocks
  logic                    cfg_enable;
  logic [1:0]              cfg_k_sel;
  logic                    clear_start;
  logic                    clear_busy;
  logic [STATUS_WIDTH-1:0] mirror;
  logic                    mirror_valid;
  logic                    core_in_reset;

  mti_cfg_cdc #(
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_cfg_cdc (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_reset_n),
    .cfg_enable         (cfg_enable),
    .cfg_k_sel          (cfg_k_sel),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .mirror             (mirror),
    .mirror_valid       (mirror_valid),
    .core_in_reset      (core_in_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .core_reset_state_n (core_reset_sync_n),
    .core_enable        (core_enable),
    .core_k_sel         (core_k_sel),
    .clear_request      (clear_request),
    .clear_done         (clear_done),
    .status_enable      (status_enable),
    .status             ({order_error, range_error, saturated, order_count, range_count, sat_count, bins_out, bins_in})
  );

  // Register file
  logic        regs_ack;
  logic [31:0] regs_rdata;

  mti_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (regs_ack),
    .reg_rdata     (regs_rdata),
    .enable        (cfg_enable),
    .k_sel         (cfg_k_sel),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .core_in_reset (core_in_reset),
    .mirror_valid  (mirror_valid),
    .order_error   (mirror[162]),
    .range_error   (mirror[161]),
    .saturated     (mirror[160]),
    .bins_in       (mirror[31:0]),
    .bins_out      (mirror[63:32]),
    .sat_count     (mirror[95:64]),
    .range_count   (mirror[127:96]),
    .order_count   (mirror[159:128])
  );

  assign reg_ack   = regs_ack && cfg_reset_n;
  assign reg_rdata = cfg_reset_n ? regs_rdata : 32'd0;

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:4*LANES] = '0;

  // Lane pair SRAMs
  logic [PAIRS-1:0]        factor_enable;
  logic [PAIRS-1:0]        factor_write;
  logic [PAIRS-1:0][7:0]   factor_address;
  logic [PAIRS-1:0][255:0] factor_write_data;
  logic [PAIRS-1:0][255:0] factor_read_data;
  logic [PAIRS-1:0]        history_enable;
  logic [PAIRS-1:0]        history_write;
  logic [PAIRS-1:0][7:0]   history_address;
  logic [PAIRS-1:0][112:0] history_write_data;
  logic [PAIRS-1:0][112:0] history_read_data;

  // Pair 0: lanes 0 and 1
  mti_pair_access u_pair_access_0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[0]),
    .memory_active      (memory_active[0]),
    .fac_req            (lane_fac_req[1:0]),
    .fac_gnt            (lane_fac_gnt[1:0]),
    .fac_we             (lane_fac_we[1:0]),
    .fac_addr           (lane_fac_addr[1:0]),
    .fac_wdata          (lane_fac_wdata[1:0]),
    .his_req            (lane_his_req[1:0]),
    .his_gnt            (lane_his_gnt[1:0]),
    .his_we             (lane_his_we[1:0]),
    .his_addr           (lane_his_addr[1:0]),
    .his_wdata          (lane_his_wdata[1:0]),
    .factor_enable      (factor_enable[0]),
    .factor_write       (factor_write[0]),
    .factor_address     (factor_address[0]),
    .factor_write_data  (factor_write_data[0]),
    .history_enable     (history_enable[0]),
    .history_write      (history_write[0]),
    .history_address    (history_address[0]),
    .history_write_data (history_write_data[0])
  );

  mti_factor_ram u_factor_ram_0 (
    .clk          (core_clk),
    .enable       (factor_enable[0]),
    .write_enable (factor_write[0]),
    .address      (factor_address[0]),
    .write_data   (factor_write_data[0]),
    .read_data    (factor_read_data[0])
  );

  mti_history_ram u_history_ram_0 (
    .clk          (core_clk),
    .enable       (history_enable[0]),
    .write_enable (history_write[0]),
    .address      (history_address[0]),
    .write_data   (history_write_data[0]),
    .read_data    (history_read_data[0])
  );

  // Pair 1: lanes 2 and 3
  mti_pair_access u_pair_access_1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[1]),
    .memory_active      (memory_active[1]),
    .fac_req            (lane_fac_req[3:2]),
    .fac_gnt            (lane_fac_gnt[3:2]),
    .fac_we             (lane_fac_we[3:2]),
    .fac_addr           (lane_fac_addr[3:2]),
    .fac_wdata          (lane_fac_wdata[3:2]),
    .his_req            (lane_his_req[3:2]),
    .his_gnt            (lane_his_gnt[3:2]),
    .his_we             (lane_his_we[3:2]),
    .his_addr           (lane_his_addr[3:2]),
    .his_wdata          (lane_his_wdata[3:2]),
    .factor_enable      (factor_enable[1]),
    .factor_write       (factor_write[1]),
    .factor_address     (factor_address[1]),
    .factor_write_data  (factor_write_data[1]),
    .history_enable     (history_enable[1]),
    .history_write      (history_write[1]),
    .history_address    (history_address[1]),
    .history_write_data (history_write_data[1])
  );

  mti_factor_ram u_factor_ram_1 (
    .clk          (core_clk),
    .enable       (factor_enable[1]),
    .write_enable (factor_write[1]),
    .address      (factor_address[1]),
    .write_data   (factor_write_data[1]),
    .read_data    (factor_read_data[1])
  );

  mti_history_ram u_history_ram_1 (
    .clk          (core_clk),
    .enable       (history_enable[1]),
    .write_enable (history_write[1]),
    .address      (history_address[1]),
    .write_data   (history_write_data[1]),
    .read_data    (history_read_data[1])
  );

  // Pair 2: lanes 4 and 5
  mti_pair_access u_pair_access_2 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[2]),
    .memory_active      (memory_active[2]),
    .fac_req            (lane_fac_req[5:4]),
    .fac_gnt            (lane_fac_gnt[5:4]),
    .fac_we             (lane_fac_we[5:4]),
    .fac_addr           (lane_fac_addr[5:4]),
    .fac_wdata          (lane_fac_wdata[5:4]),
    .his_req            (lane_his_req[5:4]),
    .his_gnt            (lane_his_gnt[5:4]),
    .his_we             (lane_his_we[5:4]),
    .his_addr           (lane_his_addr[5:4]),
    .his_wdata          (lane_his_wdata[5:4]),
    .factor_enable      (factor_enable[2]),
    .factor_write       (factor_write[2]),
    .factor_address     (factor_address[2]),
    .factor_write_data  (factor_write_data[2]),
    .history_enable     (history_enable[2]),
    .history_write      (history_write[2]),
    .history_address    (history_address[2]),
    .history_write_data (history_write_data[2])
  );

  mti_factor_ram u_factor_ram_2 (
    .clk          (core_clk),
    .enable       (factor_enable[2]),
    .write_enable (factor_write[2]),
    .address      (factor_address[2]),
    .write_data   (factor_write_data[2]),
    .read_data    (factor_read_data[2])
  );

  mti_history_ram u_history_ram_2 (
    .clk          (core_clk),
    .enable       (history_enable[2]),
    .write_enable (history_write[2]),
    .address      (history_address[2]),
    .write_data   (history_write_data[2]),
    .read_data    (history_read_data[2])
  );

  // Pair 3: lanes 6 and 7
  mti_pair_access u_pair_access_3 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[3]),
    .memory_active      (memory_active[3]),
    .fac_req            (lane_fac_req[7:6]),
    .fac_gnt            (lane_fac_gnt[7:6]),
    .fac_we             (lane_fac_we[7:6]),
    .fac_addr           (lane_fac_addr[7:6]),
    .fac_wdata          (lane_fac_wdata[7:6]),
    .his_req            (lane_his_req[7:6]),
    .his_gnt            (lane_his_gnt[7:6]),
    .his_we             (lane_his_we[7:6]),
    .his_addr           (lane_his_addr[7:6]),
    .his_wdata          (lane_his_wdata[7:6]),
    .factor_enable      (factor_enable[3]),
    .factor_write       (factor_write[3]),
    .factor_address     (factor_address[3]),
    .factor_write_data  (factor_write_data[3]),
    .history_enable     (history_enable[3]),
    .history_write      (history_write[3]),
    .history_address    (history_address[3]),
    .history_write_data (history_write_data[3])
  );

  mti_factor_ram u_factor_ram_3 (
    .clk          (core_clk),
    .enable       (factor_enable[3]),
    .write_enable (factor_write[3]),
    .address      (factor_address[3]),
    .write_data   (factor_write_data[3]),
    .read_data    (factor_read_data[3])
  );

  mti_history_ram u_history_ram_3 (
    .clk          (core_clk),
    .enable       (history_enable[3]),
    .write_enable (history_write[3]),
    .address      (history_address[3]),
    .write_data   (history_write_data[3]),
    .read_data    (history_read_data[3])
  );

  // Pair 4: lanes 8 and 9
  mti_pair_access u_pair_access_4 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[4]),
    .memory_active      (memory_active[4]),
    .fac_req            (lane_fac_req[9:8]),
    .fac_gnt            (lane_fac_gnt[9:8]),
    .fac_we             (lane_fac_we[9:8]),
    .fac_addr           (lane_fac_addr[9:8]),
    .fac_wdata          (lane_fac_wdata[9:8]),
    .his_req            (lane_his_req[9:8]),
    .his_gnt            (lane_his_gnt[9:8]),
    .his_we             (lane_his_we[9:8]),
    .his_addr           (lane_his_addr[9:8]),
    .his_wdata          (lane_his_wdata[9:8]),
    .factor_enable      (factor_enable[4]),
    .factor_write       (factor_write[4]),
    .factor_address     (factor_address[4]),
    .factor_write_data  (factor_write_data[4]),
    .history_enable     (history_enable[4]),
    .history_write      (history_write[4]),
    .history_address    (history_address[4]),
    .history_write_data (history_write_data[4])
  );

  mti_factor_ram u_factor_ram_4 (
    .clk          (core_clk),
    .enable       (factor_enable[4]),
    .write_enable (factor_write[4]),
    .address      (factor_address[4]),
    .write_data   (factor_write_data[4]),
    .read_data    (factor_read_data[4])
  );

  mti_history_ram u_history_ram_4 (
    .clk          (core_clk),
    .enable       (history_enable[4]),
    .write_enable (history_write[4]),
    .address      (history_address[4]),
    .write_data   (history_write_data[4]),
    .read_data    (history_read_data[4])
  );

  // Pair 5: lanes 10 and 11
  mti_pair_access u_pair_access_5 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_busy         (sweep_busy[5]),
    .memory_active      (memory_active[5]),
    .fac_req            (lane_fac_req[11:10]),
    .fac_gnt            (lane_fac_gnt[11:10]),
    .fac_we             (lane_fac_we[11:10]),
    .fac_addr           (lane_fac_addr[11:10]),
    .fac_wdata          (lane_fac_wdata[11:10]),
    .his_req            (lane_his_req[11:10]),
    .his_gnt            (lane_his_gnt[11:10]),
    .his_we             (lane_his_we[11:10]),
    .his_addr           (lane_his_addr[11:10]),
    .his_wdata          (lane_his_wdata[11:10]),
    .factor_enable      (factor_enable[5]),
    .factor_write       (factor_write[5]),
    .factor_address     (factor_address[5]),
    .factor_write_data  (factor_write_data[5]),
    .history_enable     (history_enable[5]),
    .history_write      (history_write[5]),
    .history_address    (history_address[5]),
    .history_write_data (history_write_data[5])
  );

  mti_factor_ram u_factor_ram_5 (
    .clk          (core_clk),
    .enable       (factor_enable[5]),
    .write_enable (factor_write[5]),
    .address      (factor_address[5]),
    .write_data   (factor_write_data[5]),
    .read_data    (factor_read_data[5])
  );

  mti_history_ram u_history_ram_5 (
    .clk          (core_clk),
    .enable       (history_enable[5]),
    .write_enable (history_write[5]),
    .address      (history_address[5]),
    .write_data   (history_write_data[5]),
    .read_data    (history_read_data[5])
  );

  // Lane tiles
  mti_lane u_lane_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[0]),
    .bin_ready  (lane_bin_ready[0]),
    .bin_i      (lane_bin_i[0]),
    .bin_q      (lane_bin_q[0]),
    .bin_addr   (lane_bin_addr[0]),
    .res_valid  (lane_res_valid[0]),
    .res_ready  (lane_res_ready[0]),
    .res_i      (lane_res_i[0]),
    .res_q      (lane_res_q[0]),
    .res_power  (lane_res_power[0]),
    .fac_req    (lane_fac_req[0]),
    .fac_gnt    (lane_fac_gnt[0]),
    .fac_we     (lane_fac_we[0]),
    .fac_addr   (lane_fac_addr[0]),
    .fac_wdata  (lane_fac_wdata[0]),
    .fac_rdata  (factor_read_data[0]),
    .his_req    (lane_his_req[0]),
    .his_gnt    (lane_his_gnt[0]),
    .his_we     (lane_his_we[0]),
    .his_addr   (lane_his_addr[0]),
    .his_wdata  (lane_his_wdata[0]),
    .his_rdata  (history_read_data[0]),
    .ctl_k      (lane_ctl_k[0]),
    .ctl_enable (lane_ctl_enable[0]),
    .sts_sat    (lane_sts_sat[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mti_lane u_lane_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[1]),
    .bin_ready  (lane_bin_ready[1]),
    .bin_i      (lane_bin_i[1]),
    .bin_q      (lane_bin_q[1]),
    .bin_addr   (lane_bin_addr[1]),
    .res_valid  (lane_res_valid[1]),
    .res_ready  (lane_res_ready[1]),
    .res_i      (lane_res_i[1]),
    .res_q      (lane_res_q[1]),
    .res_power  (lane_res_power[1]),
    .fac_req    (lane_fac_req[1]),
    .fac_gnt    (lane_fac_gnt[1]),
    .fac_we     (lane_fac_we[1]),
    .fac_addr   (lane_fac_addr[1]),
    .fac_wdata  (lane_fac_wdata[1]),
    .fac_rdata  (factor_read_data[0]),
    .his_req    (lane_his_req[1]),
    .his_gnt    (lane_his_gnt[1]),
    .his_we     (lane_his_we[1]),
    .his_addr   (lane_his_addr[1]),
    .his_wdata  (lane_his_wdata[1]),
    .his_rdata  (history_read_data[0]),
    .ctl_k      (lane_ctl_k[1]),
    .ctl_enable (lane_ctl_enable[1]),
    .sts_sat    (lane_sts_sat[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mti_lane u_lane_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[2]),
    .bin_ready  (lane_bin_ready[2]),
    .bin_i      (lane_bin_i[2]),
    .bin_q      (lane_bin_q[2]),
    .bin_addr   (lane_bin_addr[2]),
    .res_valid  (lane_res_valid[2]),
    .res_ready  (lane_res_ready[2]),
    .res_i      (lane_res_i[2]),
    .res_q      (lane_res_q[2]),
    .res_power  (lane_res_power[2]),
    .fac_req    (lane_fac_req[2]),
    .fac_gnt    (lane_fac_gnt[2]),
    .fac_we     (lane_fac_we[2]),
    .fac_addr   (lane_fac_addr[2]),
    .fac_wdata  (lane_fac_wdata[2]),
    .fac_rdata  (factor_read_data[1]),
    .his_req    (lane_his_req[2]),
    .his_gnt    (lane_his_gnt[2]),
    .his_we     (lane_his_we[2]),
    .his_addr   (lane_his_addr[2]),
    .his_wdata  (lane_his_wdata[2]),
    .his_rdata  (history_read_data[1]),
    .ctl_k      (lane_ctl_k[2]),
    .ctl_enable (lane_ctl_enable[2]),
    .sts_sat    (lane_sts_sat[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mti_lane u_lane_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[3]),
    .bin_ready  (lane_bin_ready[3]),
    .bin_i      (lane_bin_i[3]),
    .bin_q      (lane_bin_q[3]),
    .bin_addr   (lane_bin_addr[3]),
    .res_valid  (lane_res_valid[3]),
    .res_ready  (lane_res_ready[3]),
    .res_i      (lane_res_i[3]),
    .res_q      (lane_res_q[3]),
    .res_power  (lane_res_power[3]),
    .fac_req    (lane_fac_req[3]),
    .fac_gnt    (lane_fac_gnt[3]),
    .fac_we     (lane_fac_we[3]),
    .fac_addr   (lane_fac_addr[3]),
    .fac_wdata  (lane_fac_wdata[3]),
    .fac_rdata  (factor_read_data[1]),
    .his_req    (lane_his_req[3]),
    .his_gnt    (lane_his_gnt[3]),
    .his_we     (lane_his_we[3]),
    .his_addr   (lane_his_addr[3]),
    .his_wdata  (lane_his_wdata[3]),
    .his_rdata  (history_read_data[1]),
    .ctl_k      (lane_ctl_k[3]),
    .ctl_enable (lane_ctl_enable[3]),
    .sts_sat    (lane_sts_sat[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  mti_lane u_lane_4 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[4]),
    .bin_ready  (lane_bin_ready[4]),
    .bin_i      (lane_bin_i[4]),
    .bin_q      (lane_bin_q[4]),
    .bin_addr   (lane_bin_addr[4]),
    .res_valid  (lane_res_valid[4]),
    .res_ready  (lane_res_ready[4]),
    .res_i      (lane_res_i[4]),
    .res_q      (lane_res_q[4]),
    .res_power  (lane_res_power[4]),
    .fac_req    (lane_fac_req[4]),
    .fac_gnt    (lane_fac_gnt[4]),
    .fac_we     (lane_fac_we[4]),
    .fac_addr   (lane_fac_addr[4]),
    .fac_wdata  (lane_fac_wdata[4]),
    .fac_rdata  (factor_read_data[2]),
    .his_req    (lane_his_req[4]),
    .his_gnt    (lane_his_gnt[4]),
    .his_we     (lane_his_we[4]),
    .his_addr   (lane_his_addr[4]),
    .his_wdata  (lane_his_wdata[4]),
    .his_rdata  (history_read_data[2]),
    .ctl_k      (lane_ctl_k[4]),
    .ctl_enable (lane_ctl_enable[4]),
    .sts_sat    (lane_sts_sat[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  mti_lane u_lane_5 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[5]),
    .bin_ready  (lane_bin_ready[5]),
    .bin_i      (lane_bin_i[5]),
    .bin_q      (lane_bin_q[5]),
    .bin_addr   (lane_bin_addr[5]),
    .res_valid  (lane_res_valid[5]),
    .res_ready  (lane_res_ready[5]),
    .res_i      (lane_res_i[5]),
    .res_q      (lane_res_q[5]),
    .res_power  (lane_res_power[5]),
    .fac_req    (lane_fac_req[5]),
    .fac_gnt    (lane_fac_gnt[5]),
    .fac_we     (lane_fac_we[5]),
    .fac_addr   (lane_fac_addr[5]),
    .fac_wdata  (lane_fac_wdata[5]),
    .fac_rdata  (factor_read_data[2]),
    .his_req    (lane_his_req[5]),
    .his_gnt    (lane_his_gnt[5]),
    .his_we     (lane_his_we[5]),
    .his_addr   (lane_his_addr[5]),
    .his_wdata  (lane_his_wdata[5]),
    .his_rdata  (history_read_data[2]),
    .ctl_k      (lane_ctl_k[5]),
    .ctl_enable (lane_ctl_enable[5]),
    .sts_sat    (lane_sts_sat[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  mti_lane u_lane_6 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[6]),
    .bin_ready  (lane_bin_ready[6]),
    .bin_i      (lane_bin_i[6]),
    .bin_q      (lane_bin_q[6]),
    .bin_addr   (lane_bin_addr[6]),
    .res_valid  (lane_res_valid[6]),
    .res_ready  (lane_res_ready[6]),
    .res_i      (lane_res_i[6]),
    .res_q      (lane_res_q[6]),
    .res_power  (lane_res_power[6]),
    .fac_req    (lane_fac_req[6]),
    .fac_gnt    (lane_fac_gnt[6]),
    .fac_we     (lane_fac_we[6]),
    .fac_addr   (lane_fac_addr[6]),
    .fac_wdata  (lane_fac_wdata[6]),
    .fac_rdata  (factor_read_data[3]),
    .his_req    (lane_his_req[6]),
    .his_gnt    (lane_his_gnt[6]),
    .his_we     (lane_his_we[6]),
    .his_addr   (lane_his_addr[6]),
    .his_wdata  (lane_his_wdata[6]),
    .his_rdata  (history_read_data[3]),
    .ctl_k      (lane_ctl_k[6]),
    .ctl_enable (lane_ctl_enable[6]),
    .sts_sat    (lane_sts_sat[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  mti_lane u_lane_7 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[7]),
    .bin_ready  (lane_bin_ready[7]),
    .bin_i      (lane_bin_i[7]),
    .bin_q      (lane_bin_q[7]),
    .bin_addr   (lane_bin_addr[7]),
    .res_valid  (lane_res_valid[7]),
    .res_ready  (lane_res_ready[7]),
    .res_i      (lane_res_i[7]),
    .res_q      (lane_res_q[7]),
    .res_power  (lane_res_power[7]),
    .fac_req    (lane_fac_req[7]),
    .fac_gnt    (lane_fac_gnt[7]),
    .fac_we     (lane_fac_we[7]),
    .fac_addr   (lane_fac_addr[7]),
    .fac_wdata  (lane_fac_wdata[7]),
    .fac_rdata  (factor_read_data[3]),
    .his_req    (lane_his_req[7]),
    .his_gnt    (lane_his_gnt[7]),
    .his_we     (lane_his_we[7]),
    .his_addr   (lane_his_addr[7]),
    .his_wdata  (lane_his_wdata[7]),
    .his_rdata  (history_read_data[3]),
    .ctl_k      (lane_ctl_k[7]),
    .ctl_enable (lane_ctl_enable[7]),
    .sts_sat    (lane_sts_sat[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  mti_lane u_lane_8 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[8]),
    .bin_ready  (lane_bin_ready[8]),
    .bin_i      (lane_bin_i[8]),
    .bin_q      (lane_bin_q[8]),
    .bin_addr   (lane_bin_addr[8]),
    .res_valid  (lane_res_valid[8]),
    .res_ready  (lane_res_ready[8]),
    .res_i      (lane_res_i[8]),
    .res_q      (lane_res_q[8]),
    .res_power  (lane_res_power[8]),
    .fac_req    (lane_fac_req[8]),
    .fac_gnt    (lane_fac_gnt[8]),
    .fac_we     (lane_fac_we[8]),
    .fac_addr   (lane_fac_addr[8]),
    .fac_wdata  (lane_fac_wdata[8]),
    .fac_rdata  (factor_read_data[4]),
    .his_req    (lane_his_req[8]),
    .his_gnt    (lane_his_gnt[8]),
    .his_we     (lane_his_we[8]),
    .his_addr   (lane_his_addr[8]),
    .his_wdata  (lane_his_wdata[8]),
    .his_rdata  (history_read_data[4]),
    .ctl_k      (lane_ctl_k[8]),
    .ctl_enable (lane_ctl_enable[8]),
    .sts_sat    (lane_sts_sat[8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:32]),
    .scan_out   (scan_out[35:32])
  );

  mti_lane u_lane_9 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[9]),
    .bin_ready  (lane_bin_ready[9]),
    .bin_i      (lane_bin_i[9]),
    .bin_q      (lane_bin_q[9]),
    .bin_addr   (lane_bin_addr[9]),
    .res_valid  (lane_res_valid[9]),
    .res_ready  (lane_res_ready[9]),
    .res_i      (lane_res_i[9]),
    .res_q      (lane_res_q[9]),
    .res_power  (lane_res_power[9]),
    .fac_req    (lane_fac_req[9]),
    .fac_gnt    (lane_fac_gnt[9]),
    .fac_we     (lane_fac_we[9]),
    .fac_addr   (lane_fac_addr[9]),
    .fac_wdata  (lane_fac_wdata[9]),
    .fac_rdata  (factor_read_data[4]),
    .his_req    (lane_his_req[9]),
    .his_gnt    (lane_his_gnt[9]),
    .his_we     (lane_his_we[9]),
    .his_addr   (lane_his_addr[9]),
    .his_wdata  (lane_his_wdata[9]),
    .his_rdata  (history_read_data[4]),
    .ctl_k      (lane_ctl_k[9]),
    .ctl_enable (lane_ctl_enable[9]),
    .sts_sat    (lane_sts_sat[9]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:36]),
    .scan_out   (scan_out[39:36])
  );

  mti_lane u_lane_10 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[10]),
    .bin_ready  (lane_bin_ready[10]),
    .bin_i      (lane_bin_i[10]),
    .bin_q      (lane_bin_q[10]),
    .bin_addr   (lane_bin_addr[10]),
    .res_valid  (lane_res_valid[10]),
    .res_ready  (lane_res_ready[10]),
    .res_i      (lane_res_i[10]),
    .res_q      (lane_res_q[10]),
    .res_power  (lane_res_power[10]),
    .fac_req    (lane_fac_req[10]),
    .fac_gnt    (lane_fac_gnt[10]),
    .fac_we     (lane_fac_we[10]),
    .fac_addr   (lane_fac_addr[10]),
    .fac_wdata  (lane_fac_wdata[10]),
    .fac_rdata  (factor_read_data[5]),
    .his_req    (lane_his_req[10]),
    .his_gnt    (lane_his_gnt[10]),
    .his_we     (lane_his_we[10]),
    .his_addr   (lane_his_addr[10]),
    .his_wdata  (lane_his_wdata[10]),
    .his_rdata  (history_read_data[5]),
    .ctl_k      (lane_ctl_k[10]),
    .ctl_enable (lane_ctl_enable[10]),
    .sts_sat    (lane_sts_sat[10]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[43:40]),
    .scan_out   (scan_out[43:40])
  );

  mti_lane u_lane_11 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin_valid  (lane_bin_valid[11]),
    .bin_ready  (lane_bin_ready[11]),
    .bin_i      (lane_bin_i[11]),
    .bin_q      (lane_bin_q[11]),
    .bin_addr   (lane_bin_addr[11]),
    .res_valid  (lane_res_valid[11]),
    .res_ready  (lane_res_ready[11]),
    .res_i      (lane_res_i[11]),
    .res_q      (lane_res_q[11]),
    .res_power  (lane_res_power[11]),
    .fac_req    (lane_fac_req[11]),
    .fac_gnt    (lane_fac_gnt[11]),
    .fac_we     (lane_fac_we[11]),
    .fac_addr   (lane_fac_addr[11]),
    .fac_wdata  (lane_fac_wdata[11]),
    .fac_rdata  (factor_read_data[5]),
    .his_req    (lane_his_req[11]),
    .his_gnt    (lane_his_gnt[11]),
    .his_we     (lane_his_we[11]),
    .his_addr   (lane_his_addr[11]),
    .his_wdata  (lane_his_wdata[11]),
    .his_rdata  (history_read_data[5]),
    .ctl_k      (lane_ctl_k[11]),
    .ctl_enable (lane_ctl_enable[11]),
    .sts_sat    (lane_sts_sat[11]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:44]),
    .scan_out   (scan_out[47:44])
  );

endmodule
