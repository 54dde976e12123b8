{
  "top": "barbet_hdc",
  "files": [
    "rtl/hdc_clock_gate.sv",
    "rtl/hdc_sram_64x256.sv",
    "rtl/hdc_sram_256x128.sv",
    "rtl/hdc_sram_256x32.sv",
    "rtl/hdc_plane_rx.sv",
    "rtl/hdc_reseq.sv",
    "rtl/hdc_ctx_store.sv",
    "rtl/hdc_resync.sv",
    "rtl/hdc_delta.sv",
    "rtl/hdc_assemble.sv",
    "rtl/hdc_axi_slave.sv",
    "rtl/hdc_csr.sv",
    "rtl/barbet_hdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_axi",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barbet_hdc_tb",
    "files": [
      "tb/hdc_ref_model.sv",
      "tb/barbet_hdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=traffic +seed=1",
      "+test=traffic +part=planes",
      "+test=resync",
      "+test=axi",
      "+test=ties",
      "+test=resets +part=core",
      "+test=resets +part=axi",
      "+test=resets +part=both +seed=3",
      "+test=formats",
      "+test=traffic +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/context_protocol.m",
    "model/context_pipeline.m"
  ],
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/drivers.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
