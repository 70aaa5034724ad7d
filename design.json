{
  "top": "lusaka_crs",
  "files": [
    "rtl/lcrs_clock_gate.sv",
    "rtl/lcrs_reset_sync.sv",
    "rtl/lcrs_sync.sv",
    "rtl/lcrs_sram_256x128.sv",
    "rtl/lcrs_sram_256x32.sv",
    "rtl/lcrs_skid.sv",
    "rtl/lcrs_ingress.sv",
    "rtl/lcrs_roi.sv",
    "rtl/lcrs_match.sv",
    "rtl/lcrs_bank_port.sv",
    "rtl/lcrs_xbar.sv",
    "rtl/lcrs_engine_grow.sv",
    "rtl/lcrs_engine_port.sv",
    "rtl/lcrs_engine_moments.sv",
    "rtl/lcrs_engine.sv",
    "rtl/lcrs_recq.sv",
    "rtl/lcrs_regs.sv",
    "rtl/lusaka_crs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lusaka_crs_tb",
    "files": [
      "tb/lusaka_crs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=overflow",
      "+test=thresholds",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=lost_eof",
      "+test=registers",
      "+test=cluster_six",
      "+test=equal_peaks",
      "+test=one_engine",
      "+test=crowded"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lcrs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lusaka_crs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cluster",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "R. Zhao, Development of a CMOS pixel sensor with on-chip artificial neural networks, doctoral thesis, Universite de Strasbourg, 2019"
    ]
  }
}
