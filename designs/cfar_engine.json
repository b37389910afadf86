{
  "top": "cfar_engine",
  "files": [
    "rtl/cfar_engine_pkg.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_fill.sv",
    "rtl/engine_hpass.sv",
    "rtl/engine_window.sv",
    "rtl/engine_vpass.sv",
    "rtl/engine_test.sv",
    "rtl/engine_top4.sv",
    "rtl/engine_refine.sv",
    "rtl/engine_result.sv",
    "rtl/engine_sequencer.sv",
    "rtl/cfar_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cfar_engine_tb",
    "files": [
      "tb/cfar_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=21",
      "+test=back_to_back +seed=22",
      "+test=back_to_back +seed=28",
      "+test=held_result +seed=23",
      "+test=held_result +seed=29",
      "+test=random +seed=24",
      "+test=random +seed=25",
      "+test=random +seed=26",
      "+test=reset +seed=27 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cfar_engine/config.mk",
    "sdc": [
      "constraints/cfar_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
