{
  "top": "rre_slice",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_2p.sv",
    "rtl/1g/rre_slice_ingress.sv",
    "rtl/rre_slice_merge.sv",
    "rtl/rre_slice_retire.sv",
    "rtl/1g/rre_slice_rows.sv",
    "rtl/1g/rre_slice_place.sv",
    "rtl/1g/rre_slice_sweep.sv",
    "rtl/1g/rre_slice_range.sv",
    "rtl/rre_slice_events.sv",
    "rtl/1g/rre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "+test=workload +seed=1 +stepping=c",
      "+test=random +seed=1 +stepping=c",
      "+test=stress +seed=2 +stepping=c",
      "+test=duplicates +seed=3 +stepping=c",
      "+test=sweep +seed=4 +stepping=c",
      "+test=expiry +seed=5 +stepping=c",
      "+test=wrap +seed=6 +stepping=c",
      "+test=order +seed=7 +stepping=c",
      "+test=reset +seed=8 +stepping=c",
      "+test=rows +seed=9 +stepping=c",
      "+test=settings +seed=10 +stepping=c",
      "+test=ready_latency +seed=13 +stepping=c"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/grade_1g.mk",
    "sdc": [
      "constraints/1g/rre_slice.sdc"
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
