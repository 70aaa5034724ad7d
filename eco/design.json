{
  "top": "lusaka_crs",
  "files": [
    "build/eco/src/rtl/lcrs_clock_gate.sv",
    "build/eco/src/rtl/lcrs_reset_sync.sv",
    "build/eco/src/rtl/lcrs_sync.sv",
    "build/eco/src/rtl/lcrs_sram_256x128.sv",
    "build/eco/src/rtl/lcrs_sram_256x32.sv",
    "build/eco/src/rtl/lcrs_skid.sv",
    "build/eco/src/rtl/lcrs_ingress.sv",
    "build/eco/src/rtl/lcrs_roi.sv",
    "build/eco/src/rtl/lcrs_match.sv",
    "build/eco/src/rtl/lcrs_bank_port.sv",
    "build/eco/src/rtl/lcrs_xbar.sv",
    "build/eco/src/rtl/lcrs_engine_grow.sv",
    "build/eco/src/rtl/lcrs_engine_port.sv",
    "build/eco/src/rtl/lcrs_engine_moments.sv",
    "build/eco/src/rtl/lcrs_engine.sv",
    "build/eco/src/rtl/lcrs_recq.sv",
    "build/eco/src/rtl/lcrs_regs.sv",
    "build/eco/src/rtl/lusaka_crs.sv"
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
      "build/eco/src/tb/lusaka_crs_tb.sv"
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
