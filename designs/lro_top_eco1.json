{
  "top": "lro_top",
  "files": [
    "build/lro_top_eco1/src/rtl/common/lro_pkg.sv",
    "build/lro_top_eco1/src/rtl/common/lro_clock_gate.sv",
    "build/lro_top_eco1/src/rtl/common/lro_ram_256x128.sv",
    "build/lro_top_eco1/src/rtl/common/lro_ram_256x32.sv",
    "build/lro_top_eco1/src/rtl/common/lro_ram_256x64.sv",
    "build/lro_top_eco1/src/rtl/common/lro_ram_64x28.sv",
    "build/lro_top_eco1/src/rtl/common/lro_reset_sync.sv",
    "build/lro_top_eco1/src/rtl/common/lro_skid.sv",
    "build/lro_top_eco1/src/rtl/common/lro_sync.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_pkg.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_flow.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_queue.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_ring.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_rules.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_timer.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_update.sv",
    "build/lro_top_eco1/src/rtl/slice/lro_slice_visit.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_config.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_divider.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_front.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_merge.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_parse.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_queue.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_refill.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_time.sv",
    "build/lro_top_eco1/src/rtl/top/lro_top_toeplitz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ref",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lro_tb",
    "files": [
      "build/lro_top_eco1/src/tb/lro_model.sv",
      "build/lro_top_eco1/src/tb/lro_packets.sv",
      "build/lro_top_eco1/src/tb/lro_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=single_slice",
      "+test=latency",
      "+test=power",
      "+test=close_rules",
      "+test=config",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=1 +ref_ps=64",
      "+test=directed",
      "+test=wrap +ref_ps=64",
      "+test=random +seed=2 +ref_ps=64"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lro_top_eco1/src/tb/lro_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "lro_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lro_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
