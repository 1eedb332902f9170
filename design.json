{
  "top": "lonavala_vtx",
  "files": [
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_sram_256x128.sv",
    "rtl/vtx_sram_256x64.sv",
    "rtl/vtx_sram_256x256.sv",
    "rtl/vtx_regfile_64x64.sv",
    "rtl/vtx_context.sv",
    "rtl/vtx_doorbell.sv",
    "rtl/vtx_scheduler.sv",
    "rtl/vtx_descriptor_fetch.sv",
    "rtl/vtx_gather.sv",
    "rtl/vtx_completion.sv",
    "rtl/vtx_checksum.sv",
    "rtl/vtx_reorder.sv",
    "rtl/vtx_assembler.sv",
    "rtl/vtx_used_writer.sv",
    "rtl/vtx_snapshot.sv",
    "rtl/vtx_register_access.sv",
    "rtl/vtx_ring_node.sv",
    "rtl/lonavala_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lonavala_vtx_tb",
    "files": [
      "model/vtx_reference.sv",
      "tb/lonavala_vtx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=latency",
      "+test=freeze",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=chains",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtx_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lonavala_vtx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cpl_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
