{
  "top": "rre_top",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_2p.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_slice_ingress.sv",
    "rtl/rre_slice_merge.sv",
    "rtl/rre_slice_retire.sv",
    "rtl/rre_slice_rows.sv",
    "rtl/rre_slice_place.sv",
    "rtl/rre_slice_sweep.sv",
    "rtl/rre_slice_range.sv",
    "rtl/rre_slice_events.sv",
    "rtl/rre_slice.sv",
    "rtl/rre_xbar.sv",
    "rtl/rre_place_out.sv",
    "rtl/rre_alloc.sv",
    "rtl/rre_cpl_merge.sv",
    "rtl/rre_reissue_merge.sv",
    "rtl/rre_ahb.sv",
    "rtl/rre_regs.sv",
    "rtl/rre_top.sv"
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
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=order +seed=3",
      "+test=reuse +seed=4",
      "+test=expiry +seed=5",
      "+test=wrap +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fab +seed=9",
      "+test=reset_ahb +seed=10",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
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
