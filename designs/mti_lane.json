{
  "top": "mti_lane",
  "files": [
    "rtl/mti_clock_gate.sv",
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
    "rtl/mti_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mti_lane_tb",
    "files": ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/mti_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lane"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=backpressure",
      "+test=enable",
      "+test=interlock",
      "+test=kswitch",
      "+test=reset +seed=1",
      "+test=saturation",
      "+test=zero",
      "+test=zero_learned",
      "+test=small_cleared",
      "+test=review_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mti_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/mti_lane/setup.tcl", "sdc": ["constraints/mti_lane_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
