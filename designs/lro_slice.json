{
  "top": "lro_slice",
  "files": [
    "rtl/common/lro_pkg.sv",
    "rtl/common/lro_clock_gate.sv",
    "rtl/common/lro_ram_256x128.sv",
    "rtl/common/lro_ram_256x32.sv",
    "rtl/common/lro_ram_256x64.sv",
    "rtl/common/lro_ram_64x28.sv",
    "rtl/common/lro_reset_sync.sv",
    "rtl/common/lro_skid.sv",
    "rtl/common/lro_sync.sv",
    "rtl/slice/lro_slice_pkg.sv",
    "rtl/slice/lro_slice.sv",
    "rtl/slice/lro_slice_flow.sv",
    "rtl/slice/lro_slice_queue.sv",
    "rtl/slice/lro_slice_ring.sv",
    "rtl/slice/lro_slice_rules.sv",
    "rtl/slice/lro_slice_timer.sv",
    "rtl/slice/lro_slice_update.sv",
    "rtl/slice/lro_slice_visit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lro_tb",
    "files": [
      "rtl/common/lro_clock_gate.sv",
      "rtl/common/lro_ram_256x128.sv",
      "rtl/common/lro_ram_256x32.sv",
      "rtl/common/lro_ram_256x64.sv",
      "rtl/common/lro_ram_64x28.sv",
      "rtl/common/lro_reset_sync.sv",
      "rtl/common/lro_skid.sv",
      "rtl/common/lro_sync.sv",
      "rtl/top/lro_top.sv",
      "rtl/top/lro_top_config.sv",
      "rtl/top/lro_top_divider.sv",
      "rtl/top/lro_top_front.sv",
      "rtl/top/lro_top_merge.sv",
      "rtl/top/lro_top_parse.sv",
      "rtl/top/lro_top_queue.sv",
      "rtl/top/lro_top_refill.sv",
      "rtl/top/lro_top_time.sv",
      "rtl/top/lro_top_toeplitz.sv",
      "tb/lro_model.sv",
      "tb/lro_packets.sv",
      "tb/lro_tb.sv"
    ],
    "instance": "dut.g_slice[0].u_slice",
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
  "model": "tb/lro_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lro_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
