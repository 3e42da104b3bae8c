{
  "top": "dsc_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/requant.sv",
    "rtl/ahb_slave.sv",
    "rtl/ctrl_regs.sv",
    "rtl/act_input.sv",
    "rtl/dw_unit.sv",
    "rtl/compactor.sv",
    "rtl/bank_arbiter.sv",
    "rtl/pw_unit.sv",
    "rtl/res_output.sv",
    "rtl/dsc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "npu_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "npu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsc_engine_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeram_256x128.v",
      "tb/dsc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stride2",
      "+test=small",
      "+test=sparse",
      "+test=backpressure +seed=5",
      "+test=ahb +seed=6",
      "+test=npu_reset +seed=7",
      "+test=hclk_reset +seed=8",
      "+test=reset_ack +seed=9",
      "+test=scan_exit +seed=12",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MobileNetV1Lite for on-board target detection (reference paper): Table I, Section II.C, Section IV.B"
    ]
  }
}
