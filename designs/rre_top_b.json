{
  "top": "rre_top",
  "files": [
    "build/rtl_b/rre_pkg.sv",
    "build/rtl_b/rre_clock_gate.sv",
    "build/rtl_b/rre_sram_2p.sv",
    "build/rtl_b/rre_sync.sv",
    "build/rtl_b/rre_reset_sync.sv",
    "build/rtl_b/rre_slice_ingress.sv",
    "build/rtl_b/rre_slice_merge.sv",
    "build/rtl_b/rre_slice_retire.sv",
    "build/rtl_b/rre_slice_rows.sv",
    "build/rtl_b/rre_slice_place.sv",
    "build/rtl_b/rre_slice_sweep.sv",
    "build/rtl_b/rre_slice_range.sv",
    "build/rtl_b/rre_slice_events.sv",
    "build/rtl_b/rre_slice.sv",
    "build/rtl_b/rre_xbar.sv",
    "build/rtl_b/rre_place_out.sv",
    "build/rtl_b/rre_alloc.sv",
    "build/rtl_b/rre_cpl_merge.sv",
    "build/rtl_b/rre_reissue_merge.sv",
    "build/rtl_b/rre_ahb.sv",
    "build/rtl_b/rre_regs.sv",
    "build/rtl_b/rre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "+test=workload +seed=1 +stepping=b",
      "+test=random +seed=1 +stepping=b",
      "+test=stress +seed=2 +stepping=b",
      "+test=order +seed=3 +stepping=b",
      "+test=reuse +seed=4 +stepping=b",
      "+test=expiry +seed=5 +stepping=b",
      "+test=wrap +seed=6 +stepping=b",
      "+test=registers +seed=7 +stepping=b",
      "+test=reset_core +seed=8 +stepping=b",
      "+test=reset_fab +seed=9 +stepping=b",
      "+test=reset_ahb +seed=10 +stepping=b",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +stepping=b"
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
    "config": "flow/settings/rre_top.mk",
    "sdc": [
      "constraints/rre_top.sdc"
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
