run,level,stage,rtl,wns_ps,tns_ps,hold_ps,overflow,design_area_um2,utilization_pct,cells,synth_cells,note,drc
chan-01,tlc_chan,placement,"first full RTL, PEND_DEPTH 24",0.00,0.00,19.09,0.0991,10285,71,46393,41666,trial at the planned 170 x 85 um core; 24 chains of up to 389 flops,
chan-02,tlc_chan,placement,"first full RTL, PEND_DEPTH 24",0.00,0.00,19.21,0.0986,10310,54,46359,41666,"core 194.94 x 97.47 um from chan-01; worst setup slack +41.8 ps, SRAM paths +58.9 ps",
chan-03,tlc_chan,placement,"first full RTL, PEND_DEPTH 24",0.00,0.00,19.10,0.0998,10304,54,46282,41666,scan ports timed on the core clock in func and mbist instead of false paths; all three modes pass check_setup,
top-01,tlc_cluster,placement,"first full RTL, partition views from chan-03",0.00,0.00,48.80,0.0988,160173,49,26602,6252,"L outline in a 1,672.8 x 194.6 um bounding box; worst setup slack +71.0 ps",
chan-04,tlc_chan,placement,"RTL update, PEND_DEPTH 24",0.00,0.00,14.08,0.0996,10271,54,45707,41009,pins spread evenly over each edge in data-path order (place_pin) instead of packed groups,
top-02,tlc_cluster,placement,"RTL update, partition views from chan-04",0.00,0.00,49.58,0.0985,160192,49,26976,6240,resets count from the port under their delay limit; worst setup slack +4.2 ps (u_chan7 to relay 7),
chan-05,tlc_chan,placement,"RTL update, PEND_DEPTH 24",0.00,0.00,19.52,0.0992,10271,54,45676,41021,same flow as chan-04 on newer RTL; netlist for the equivalence proof,
chan-06,tlc_chan,final,"RTL update, PEND_DEPTH 16, 32 chains",0.00,0.00,9.32,0,9917,52,44383,,"first routed partition; sign-off slack and electrical pass, clocks fail on 81 ps of clock slew at TT",0
chan-07,tlc_chan,final,"RTL update, PEND_DEPTH 16, 32 chains",0.00,0.00,10.16,0,9866,52,43481,36461,tree aimed at 30 ps of slew; SRAM clocks on own buffers; 47 ps SRAM margin in the flow; BUFx6f output buffers,0
top-03,tlc_cluster,final,"RTL update, partition views from chan-07",-49.63,,-9.13,3,161237,50,39161,,first routed cluster; scan ports in the corridor; misses on ch_wr_ready and ch_rd_ready only,0
chan-08,tlc_chan,final,"encoder chop/last reset, zero-based CAM rows",0.00,0.00,11.06,0,10011,53,44950,35600,ECO stage on extracted wires; M6 straps at 2.7 um; outputs 120 ps and ready inputs 200 ps inside budget in the flow; sign-off PASS at 022c01b (previous RTL),0
top-04,tlc_cluster,final,"encoder chop/last reset, zero-based CAM rows",0.00,0.00,12.45,0,161135,50,38654,6262,partition views from chan-08; mbist_mode free in the flow; 11.988 um channels; flat timing met in every mode,0
top-05,tlc_cluster,final,"tag update lock fix, reset bypass in kit cells (486341d)",0.00,0.00,20.29,0,162546,50,55307,6257,ECO hold margin 20 ps; flat timing -4.45 ps setup on partition 3's ready inputs; sign-off run 1e1a53e,0
chan-09,tlc_chan,final,tag update lock fix (486341d),0.00,0.00,11.12,0,10017,53,45007,35812,sign-off PASS at 486341d,0
top-06,tlc_cluster,final,"RTL of 486341d, flow of 4568cb9",0.00,0.00,22.41,0,162307,50,52766,6257,"M7 at 2.7 um over the partitions, M8 and M9 at 10.8 um; setup repaired to 30 ps; flat timing met in every mode (+15.1 ps); sign-off ir alone 1.02% VDD",0
chan-10,tlc_chan,final,"RTL of 486341d, flow of 078c4a5",0.00,0.00,11.28,0,9995,56,44745,35812,core 188.46 x 94.23 um at 54%; views with derated checks; OpenROAD extraction in the ECO; ready and output margins 100 and 90 ps,0
top-07w,tlc_cluster,final,"RTL of 486341d, flow of 078c4a5",-24.88,-446.25,-14.13,0,152503,49,56445,6270,"clk on the west edge (clock_entry west), as the comparison for top-07; flat timing -30.7 ps setup, -2.7 ps hold",0
top-07a,tlc_cluster,final,"RTL of 486341d, flow of 078c4a5 with the clock pin on its track",0.00,0.00,12.24,0,151423,49,43762,6270,"clk on the south edge beside the root; setup and ECO margins 5 ps; flat timing +4.2 ps setup, +11.3 ps hold",0
chan-11,tlc_chan,final,"RTL of 486341d, flow of ba87291",0.00,0.00,11.09,0,9960,56,44402,35812,"core 187.92 x 93.96 um, 53.91% at placement; ready and output margins 100 and 90 ps",0
top-07,tlc_cluster,final,"RTL of 486341d, flow of ba87291",0.00,0.00,6.51,0,149976,49,36019,6266,"final: partition chan-11, clk on the south edge; flat timing +11.6 ps setup, +6.5 ps hold; views within 4 ps of flat",0
top-08,tlc_cluster,final,"RTL of 486341d, flow of d7a620f",0.00,0.00,6.30,0,150647,49,44266,6266,"final: partition chan-11, M8 straps 0.96 um at 0.6 um spacing so that both supplies cross the strip above the partitions",0
chan-12,tlc_chan,final,RTL of b8e5098,0.00,0.00,5.15,0,9602,56,39512,34124,"final: port gates and read wait; core 185.328 x 92.34 um, 54.17% at placement; ready inputs 135 ps short",0
top-09,tlc_cluster,final,RTL of b8e5098,0.00,0.00,15.13,0,144650,48,25457,6336,"final: partition chan-12; flat timing +24.30 ps setup, +5.31 ps hold",0
