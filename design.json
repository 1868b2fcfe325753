{
  "top": "corr_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/acc_sram.sv",
    "rtl/code_sram.sv",
    "rtl/sample_input.sv",
    "rtl/nco_derotator.sv",
    "rtl/residual_buffer.sv",
    "rtl/code_window.sv",
    "rtl/despread_tree.sv",
    "rtl/accumulator.sv",
    "rtl/pass_control.sv",
    "rtl/part_regs.sv",
    "rtl/corr_part.sv",
    "rtl/clock_gen.sv",
    "rtl/input_stage.sv",
    "rtl/canceller_products.sv",
    "rtl/residual_quantizer.sv",
    "rtl/host_canceller.sv",
    "rtl/peak_lane.sv",
    "rtl/report_formatter.sv",
    "rtl/peak_unit.sv",
    "rtl/apb_bridge.sv",
    "rtl/reg_hub.sv",
    "rtl/corr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "corr_tb",
    "files": ["tb/corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=canceller",
      "+test=code_wrap",
      "+test=epoch",
      "+test=bins",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "corr_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_top/config.mk", "sdc": ["constraints/corr_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
