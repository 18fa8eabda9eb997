# OPTIONS OF LAYPNR
# Sourced by flow/common.tcl after a level's settings, for what they ask of the tool.

# Hold repair leaves ends that already meet the margin as they are, so that the count follows
# the misses and not the margin.
if {$hold_missed_only} {
  lappend hold_repair_options -hold_missed_only
}

# The tree builder copies a clock gate into each cluster of its registers.
if {$cts_clone_gates} {
  lappend cts_options -clone_clock_gates
}
