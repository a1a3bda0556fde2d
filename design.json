{
  "top": "evb",
  "files": [
    "rtl/evb_clock_gate.v",
    "rtl/evb_sync.v",
    "rtl/evb_reset_sync.v",
    "rtl/evb_bunch_counter.v",
    "rtl/evb_compressor.v",
    "rtl/evb_apb_regs.v",
    "rtl/evb_page_ram.v",
    "rtl/evb_ingress.v",
    "rtl/evb_arbiter.v",
    "rtl/evb_alloc.v",
    "rtl/evb_join.v",
    "rtl/evb_sequencer.v",
    "rtl/evb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evb_tb",
    "files": [
      "tb/evb_tb_pkg.sv",
      "tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=enable",
      "+test=lost_eob",
      "+test=one_page",
      "+test=capacity",
      "+test=backlog",
      "+test=equal_address",
      "+test=truncation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/evb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
