{
  "top": "plumbago",
  "files": [
    "rtl/plumbago_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/iso_and.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/edge_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/exp_multiplier.sv",
    "rtl/exp_normalizer.sv",
    "rtl/exp_unit.sv",
    "rtl/lane.sv",
    "rtl/lane_ctrl.sv",
    "rtl/state_hub.sv",
    "rtl/sat_flags.sv",
    "rtl/lane_array.sv",
    "rtl/bank_ctrl.sv",
    "rtl/mem_bist.sv",
    "rtl/solver.sv",
    "rtl/axi_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/power_ctrl.sv",
    "rtl/sample_reg.sv",
    "rtl/plumbago.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "axi_clk",
      "period_ns": 14.814,
      "target_ns": 14.814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plumbago_tb",
    "files": [
      "tb/load_switch.sv",
      "tb/plumbago_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=swap",
      "+test=swap +feed=realtime",
      "+test=modes",
      "+test=lossless",
      "+test=edges",
      "+test=power",
      "+test=bist",
      "+test=axi",
      "+test=saturation",
      "+test=halt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/solver_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "solver"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/plumbago.mk",
    "sdc": [
      "constraints/plumbago_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sub_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}