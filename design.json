{
  "top": "wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_egress.sv",
    "rtl/wcb_hot_bank.sv",
    "rtl/wcb_hot_pages.sv",
    "rtl/wcb_packer.sv",
    "rtl/wcb_probe.sv",
    "rtl/wcb_promotion.sv",
    "rtl/wcb_regs.sv",
    "rtl/wcb_sram_128x64.sv",
    "rtl/wcb_sram_256x256.sv",
    "rtl/wcb_sram_64x256.sv",
    "rtl/wcb_sram_rf64x64.sv",
    "rtl/wcb_store_buffer.sv",
    "rtl/wcb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "wcb_tb",
    "files": [
      "model/wcb_ref.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,cold_stream,random +seed=7",
      "+test=workload,probes +seed=8",
      "+test=workload,partial_bank,fill_timeout +seed=9",
      "+test=workload,packed_repeat,barred_flush,barred_sweep +seed=10",
      "+test=workload,promote_backpressure,false_hit_flush,false_hit_sweep +seed=11",
      "+test=workload,watermark +seed=12",
      "+test=workload,probe_storm,probe_wait_stores,probe_wait_traffic +seed=13",
      "+test=workload,core_reset +seed=14",
      "+test=workload,fabric_reset +seed=15",
      "+test=workload,registers +seed=16",
      "+test=workload,flush_twice,flush_under_traffic,flush_last_cycle +seed=17",
      "+test=workload,first_status +seed=18"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
