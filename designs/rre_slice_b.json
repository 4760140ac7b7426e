{
  "top": "rre_slice",
  "files": [
    "build/rtl_b/rre_pkg.sv",
    "build/rtl_b/rre_clock_gate.sv",
    "build/rtl_b/rre_sram_2p.sv",
    "build/rtl_b/rre_slice_ingress.sv",
    "build/rtl_b/rre_slice_merge.sv",
    "build/rtl_b/rre_slice_retire.sv",
    "build/rtl_b/rre_slice_rows.sv",
    "build/rtl_b/rre_slice_place.sv",
    "build/rtl_b/rre_slice_sweep.sv",
    "build/rtl_b/rre_slice_range.sv",
    "build/rtl_b/rre_slice_events.sv",
    "build/rtl_b/rre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rre_slice_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1 +stepping=b",
      "+test=random +seed=1 +stepping=b",
      "+test=stress +seed=2 +stepping=b",
      "+test=duplicates +seed=3 +stepping=b",
      "+test=sweep +seed=4 +stepping=b",
      "+test=expiry +seed=5 +stepping=b",
      "+test=wrap +seed=6 +stepping=b",
      "+test=order +seed=7 +stepping=b",
      "+test=reset +seed=8 +stepping=b",
      "+test=rows +seed=9 +stepping=b",
      "+test=settings +seed=10 +stepping=b",
      "+test=ready_latency +seed=13 +stepping=b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rre_slice.mk",
    "sdc": [
      "constraints/rre_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptor_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
