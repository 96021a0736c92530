{
  "top": "vercelli_sqrd",
  "files": [
    "rtl/sqrd_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_xbar.sv",
    "rtl/cg_icg.sv",
    "rtl/in_writer.sv",
    "rtl/iso_clamp_lo.sv",
    "rtl/iso_clamps.sv",
    "rtl/lane.sv",
    "rtl/loader.sv",
    "rtl/mbist_aon.sv",
    "rtl/mbist_sw.sv",
    "rtl/out_stream.sv",
    "rtl/power_seq.sv",
    "rtl/refl_booth.sv",
    "rtl/refl_mac.sv",
    "rtl/refl_scale.sv",
    "rtl/reflector.sv",
    "rtl/rst_sync.sv",
    "rtl/scheduler.sv",
    "rtl/sqrd_aon.sv",
    "rtl/sqrd_core.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_rf64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/unloader.sv",
    "rtl/vercelli_sqrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vercelli_sqrd_tb",
    "files": [
      "rtl/models/sram_fault.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_256x32.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/vercelli_sqrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=degenerate",
      "+test=symbols",
      "+test=fullscale",
      "+test=pivots",
      "+test=backpressure",
      "+test=rst_core",
      "+test=rst_ahb",
      "+test=sleep",
      "+test=bist",
      "+test=counters",
      "+test=bist_fault +sram_fault=u_inbuf1:u_work2:u_rbuf1 +sram_fault_until_ns=8000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sqrd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func_1200.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_matrix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
