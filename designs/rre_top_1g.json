{
  "top": "rre_top",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_2p.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/1g/rre_slice_ingress.sv",
    "rtl/rre_slice_merge.sv",
    "rtl/rre_slice_retire.sv",
    "rtl/1g/rre_slice_rows.sv",
    "rtl/1g/rre_slice_place.sv",
    "rtl/1g/rre_slice_sweep.sv",
    "rtl/1g/rre_slice_range.sv",
    "rtl/rre_slice_events.sv",
    "rtl/1g/rre_slice.sv",
    "rtl/rre_xbar.sv",
    "rtl/rre_place_out.sv",
    "rtl/rre_alloc.sv",
    "rtl/1g/rre_cpl_merge.sv",
    "rtl/1g/rre_reissue_merge.sv",
    "rtl/rre_ahb.sv",
    "rtl/rre_regs.sv",
    "rtl/rre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_top_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +stepping=c",
      "+test=random +seed=1 +stepping=c",
      "+test=stress +seed=2 +stepping=c",
      "+test=order +seed=3 +stepping=c",
      "+test=reuse +seed=4 +stepping=c",
      "+test=expiry +seed=5 +stepping=c",
      "+test=wrap +seed=6 +stepping=c",
      "+test=registers +seed=7 +stepping=c",
      "+test=reset_core +seed=8 +stepping=c",
      "+test=reset_fab +seed=9 +stepping=c",
      "+test=reset_ahb +seed=10 +stepping=c",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +stepping=c"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/grade_1g.mk",
    "sdc": [
      "constraints/1g/rre_top.sdc"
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
