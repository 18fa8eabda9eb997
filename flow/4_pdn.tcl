source flow/common.tcl
load_checkpoint 3_scan

source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 4_pdn
