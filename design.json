{
  "top": "npa",
  "files": [
    "rtl/npa_reset_reg.sv",
    "rtl/npa_clock_gate.sv",
    "rtl/npa_sram_256x64.sv",
    "rtl/npa_sram_256x128.sv",
    "rtl/npa_sram_128x64.sv",
    "rtl/npa_capture.sv",
    "rtl/npa_pass.sv",
    "rtl/npa_align.sv",
    "rtl/npa_llr_window.sv",
    "rtl/npa_softsym.sv",
    "rtl/npa_lane.sv",
    "rtl/npa_accum.sv",
    "rtl/npa_datapath.sv",
    "rtl/npa_solver_multiplier.sv",
    "rtl/npa_solver_seed_table.sv",
    "rtl/npa_solver_log_table.sv",
    "rtl/npa_solver.sv",
    "rtl/npa_ctrl.sv",
    "rtl/npa_mtx.sv",
    "rtl/npa_regs.sv",
    "rtl/npa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "clk_reg",
      "period_ns": 1.77776,
      "target_ns": 1.77776
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "npa_tb",
    "files": [
      "tb/npa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=offsets",
      "+test=contexts_failures",
      "+test=saturation_lowcount",
      "+test=rotation",
      "+test=collisions",
      "+test=arm_race",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=llr_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
