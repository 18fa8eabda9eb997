{
  "top": "tlc_cluster",
  "files": [
    "build/eco_e1/rtl/tlc_codec_pkg.sv",
    "build/eco_e1/rtl/tlc_chan_pkg.sv",
    "build/eco_e1/rtl/tlc_sync.sv",
    "build/eco_e1/rtl/tlc_icg.sv",
    "build/eco_e1/rtl/tlc_sram_64x256.sv",
    "build/eco_e1/rtl/tlc_sram_32x46.sv",
    "build/eco_e1/rtl/tlc_bist_collar.sv",
    "build/eco_e1/rtl/tlc_reducer.sv",
    "build/eco_e1/rtl/tlc_encoder.sv",
    "build/eco_e1/rtl/tlc_decoder.sv",
    "build/eco_e1/rtl/tlc_fab_in.sv",
    "build/eco_e1/rtl/tlc_pend_bank.sv",
    "build/eco_e1/rtl/tlc_tag_update.sv",
    "build/eco_e1/rtl/tlc_rmw.sv",
    "build/eco_e1/rtl/tlc_drain.sv",
    "build/eco_e1/rtl/tlc_read_path.sv",
    "build/eco_e1/rtl/tlc_chan.sv",
    "build/eco_e1/rtl/tlc_reset_sync.sv",
    "build/eco_e1/rtl/tlc_relay.sv",
    "build/eco_e1/rtl/tlc_xing_cmd.sv",
    "build/eco_e1/rtl/tlc_xing_result.sv",
    "build/eco_e1/rtl/tlc_err_count.sv",
    "build/eco_e1/rtl/tlc_mbist.sv",
    "build/eco_e1/rtl/tlc_apb_regs.sv",
    "build/eco_e1/rtl/tlc_cluster.sv"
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
