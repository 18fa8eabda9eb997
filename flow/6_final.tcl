set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint 6_5_eco $repair_corners

# RESULTS
# Extraction drops the router's patches, so the layout is written first. The constraints are
# read again as they stand, with the test inputs held, for the written SDC and the reports.
save_checkpoint 6_final
write_verilog $build/6_final.v
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $build/6_final.sdc

# PARASITICS
read_extracted 6_final $repair_corners

report_clock_skew > $build/6_final.skew.rpt
report_stage 6_final

# CLOCK LATENCY
# The cluster balances its own registers to the partition's, so the mean register latency
# of each corner is written out.
set channel [open $build/6_final.latency w]
foreach corner $repair_corners {
  puts $channel [format "%s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel
