{
  "top": "rre_slice",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_2p.sv",
    "rtl/rre_slice_ingress.sv",
    "rtl/rre_slice_merge.sv",
    "rtl/rre_slice_retire.sv",
    "rtl/rre_slice_rows.sv",
    "rtl/rre_slice_place.sv",
    "rtl/rre_slice_sweep.sv",
    "rtl/rre_slice_range.sv",
    "rtl/rre_slice_events.sv",
    "rtl/rre_slice.sv"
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
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=duplicates +seed=3",
      "+test=sweep +seed=4",
      "+test=expiry +seed=5",
      "+test=wrap +seed=6",
      "+test=order +seed=7",
      "+test=reset +seed=8",
      "+test=rows +seed=9",
      "+test=settings +seed=10",
      "+test=ready_latency +seed=13"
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
