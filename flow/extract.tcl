foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the kit's RC settings, in ohms.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000}]
  }
}
close $channel

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
