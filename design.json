{
  "top": "angle_cfar",
  "files": [
    "rtl/cfar_engine_pkg.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_register.sv",
    "rtl/event_counter.sv",
    "rtl/engine_fill.sv",
    "rtl/engine_hpass.sv",
    "rtl/engine_window.sv",
    "rtl/engine_vpass.sv",
    "rtl/engine_test.sv",
    "rtl/engine_top4.sv",
    "rtl/engine_refine.sv",
    "rtl/engine_result.sv",
    "rtl/engine_sequencer.sv",
    "rtl/cfar_engine.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/desc_queue.sv",
    "rtl/gather.sv",
    "rtl/dispatch.sv",
    "rtl/disp_repeater.sv",
    "rtl/res_repeater.sv",
    "rtl/merger.sv",
    "rtl/angle_cfar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fclk",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "angle_cfar_tb",
    "files": [
      "build/bench_source/tb/spectrum_memory.sv",
      "build/bench_source/tb/descriptor_source.sv",
      "build/bench_source/tb/target_monitor.sv",
      "build/bench_source/tb/ahb_master.sv",
      "build/bench_source/tb/angle_cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=11",
      "+test=directed +seed=12",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_fabric +seed=5",
      "+test=reset_sweep +seed=6 +verilator+rand+reset+2",
      "+test=late_memory +seed=7",
      "+test=reorder +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cfar_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/angle_cfar/config.mk",
    "sdc": [
      "constraints/angle_cfar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
