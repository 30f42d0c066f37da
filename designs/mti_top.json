{
  "top": "mti_top",
  "files": [
    "rtl/mti_clock_gate.sv",
    "rtl/mti_sync.sv",
    "rtl/mti_reset_sync.sv",
    "rtl/mti_cordic_vectoring.sv",
    "rtl/mti_cordic_rotation.sv",
    "rtl/mti_round_shift.sv",
    "rtl/mti_magnitude.sv",
    "rtl/mti_scaler.sv",
    "rtl/mti_row_stage.sv",
    "rtl/mti_multiply_add.sv",
    "rtl/mti_power.sv",
    "rtl/mti_result_queue.sv",
    "rtl/mti_lane_scale.sv",
    "rtl/mti_renormalize.sv",
    "rtl/mti_lane_ctrl.sv",
    "rtl/mti_lane.sv",
    "rtl/mti_fifo.sv",
    "rtl/mti_dispatch.sv",
    "rtl/mti_output_queue.sv",
    "rtl/mti_merge.sv",
    "rtl/mti_pair_port.sv",
    "rtl/mti_pair_access.sv",
    "rtl/mti_factor_ram.sv",
    "rtl/mti_history_ram.sv",
    "rtl/mti_clear_control.sv",
    "rtl/mti_status.sv",
    "rtl/mti_cfg_cdc.sv",
    "rtl/mti_regs.sv",
    "rtl/mti_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mti_top_tb",
    "files": ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/mti_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +verilator+rand+reset+1",
      "+test=transient",
      "+test=small_signal",
      "+test=errors",
      "+test=config",
      "+test=clear +seed=3",
      "+test=resets +seed=5",
      "+test=reset_sweep +verilator+rand+reset+2 +seed=7",
      "+test=reset_random +seed=11",
      "+test=test_mode +seed=13",
      "+test=flow_control +seed=17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mti_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "mti_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/mti_top/setup.tcl", "sdc": ["constraints/mti_top_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
