{
  "top": "tlc_cluster",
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
    "rtl/tlc_chan.sv",
    "rtl/tlc_reset_sync.sv",
    "rtl/tlc_relay.sv",
    "rtl/tlc_xing_cmd.sv",
    "rtl/tlc_xing_result.sv",
    "rtl/tlc_err_count.sv",
    "rtl/tlc_mbist.sv",
    "rtl/tlc_apb_regs.sv",
    "rtl/tlc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tlc_cluster_tb",
    "files": [
      "tb/tlc_ref_pkg.sv",
      "tb/tlc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=bist_pass",
      "+test=bist_fault +sram_fault=u_chan5.u_tag0,17,33,1",
      "+test=bist_fault +sram_fault=u_chan2.u_data1,45,200,0",
      "+test=bist_fault +sram_fault=u_chan7.u_data1,50,187,0",
      "+test=bist_cells +sram_fault=u_chan3.u_data0,10,4,1 +sram_fault2=u_chan3.u_data0,5,0,0",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=traffic",
      "+test=stalls"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tlc_ref_pkg.sv",
  "macros": [
    "tlc_chan",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlc_cluster/settings.tcl",
    "sdc": [
      "constraints/tlc_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
