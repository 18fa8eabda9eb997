{
  "top": "tlc_chan",
  "files": [
    "rtl/tlc_codec_pkg.sv",
    "rtl/tlc_chan_pkg.sv",
    "rtl/tlc_sync.sv",
    "rtl/tlc_icg.sv",
    "rtl/tlc_sram_64x256.sv",
    "rtl/tlc_sram_32x46.sv",
    "rtl/tlc_bist_collar.sv",
    "rtl/tlc_reducer.sv",
    "rtl/tlc_encoder.sv",
    "rtl/tlc_decoder.sv",
    "rtl/tlc_fab_in.sv",
    "rtl/tlc_pend_bank.sv",
    "rtl/tlc_tag_update.sv",
    "rtl/tlc_rmw.sv",
    "rtl/tlc_drain.sv",
    "rtl/tlc_read_path.sv",
    "rtl/tlc_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlc_chan_tb",
    "files": [
      "tb/tlc_ref_pkg.sv",
      "tb/tlc_chan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_even",
      "+test=formats",
      "+test=ordering",
      "+test=latency",
      "+test=reset",
      "+test=stalls +seed=1",
      "+test=bist",
      "+test=bist +sram_fault=u_tag1,5,17,1 +bist_expect=3,5,17",
      "+test=bist +sram_fault=dut,9,30,1 +bist_expect=0,9,30",
      "+test=rmw_stall",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tlc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlc_chan/settings.tcl",
    "sdc": [
      "constraints/tlc_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
