{
  "top": "dic",
  "files": [
    "build/eco1/src/rtl/dic.v",
    "build/eco1/src/rtl/dic_fill.v",
    "build/eco1/src/rtl/dic_lane.v",
    "build/eco1/src/rtl/dic_fetch.v",
    "build/eco1/src/rtl/dic_btb.v",
    "build/eco1/src/rtl/dic_miss.v",
    "build/eco1/src/rtl/dic_sweep.v",
    "build/eco1/src/rtl/dic_ahb.v",
    "build/eco1/src/rtl/dic_csr_sync.v",
    "build/eco1/src/rtl/dic_counters.v",
    "build/eco1/src/rtl/dic_sync.v",
    "build/eco1/src/rtl/dic_reset_sync.v",
    "build/eco1/src/rtl/dic_clock_gate.v",
    "build/eco1/src/rtl/dic_ram_slot.v",
    "build/eco1/src/rtl/dic_ram_tag.v",
    "build/eco1/src/rtl/dic_ram_btb_data.v",
    "build/eco1/src/rtl/dic_ram_btb_tag.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dic_tb",
    "files": [
      "build/eco1/src/tb/ram/fakeram_256x64.v",
      "build/eco1/src/tb/ram/fakeram7_256x32.v",
      "build/eco1/src/tb/ram/fakeram7_64x256.v",
      "build/eco1/src/tb/ram/fakeram7_64x28.v",
      "build/eco1/src/tb/dic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=loops",
      "+test=backpressure",
      "+test=replace",
      "+test=replace +seed=2",
      "+test=invalidate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=malformed",
      "+test=registers",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/dic_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dic/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivery_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel instruction decoding for DSP controllers with decoupled execution units"
    ]
  }
}
