# CLOCK MARGINS
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CROSSINGS
# clk and pclk are asynchronous and meet only in toggle handshakes with synchronizers,
# so each crossing path is bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing, as above.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing, as above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn assert asynchronously at their synchronizers and are released through
# them, so the inputs are bounded to one period of their clock and have no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset input, as above.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset input, as above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Asynchronous reset input, as above.
set_false_path -hold -from [get_ports presetn]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fabric and channel ports: 330 and 375 ps at the core clock (Specification, port budgets).
# In shift mode the tester drives every port at the shift period, so they get 55% of it,
# like the scan ports.
if {$clock_period > 5000} {
  set fabric_budget [expr {0.55 * $clock_period}]
  set channel_budget [expr {0.55 * $clock_period}]
} else {
  set fabric_budget 330
  set channel_budget 375
}
set fabric_inputs {}
set fabric_outputs {}
set channel_inputs {}
set channel_outputs {}
for {set k 0} {$k < 8} {incr k} {
  lappend fabric_inputs fab${k}_wr_valid fab${k}_wr_addr[*] fab${k}_wr_data[*] fab${k}_wr_tag[*] \
    fab${k}_wr_poison fab${k}_wr_last fab${k}_rd_valid fab${k}_rd_addr[*] fab${k}_rd_id[*] \
    fab${k}_tu_valid fab${k}_tu_addr[*] fab${k}_tu_tag[*]
  lappend fabric_outputs fab${k}_wr_ready fab${k}_rd_ready fab${k}_tu_ready fab${k}_rsp_*
  lappend channel_inputs ch${k}_wr_ready ch${k}_rd_ready ch${k}_rx_*
  lappend channel_outputs ch${k}_wr_valid ch${k}_wr_addr[*] ch${k}_wr_chop ch${k}_wr_last \
    ch${k}_wr_data[*] ch${k}_rd_valid ch${k}_rd_addr[*] ch${k}_rd_id[*]
}
set_input_delay {*}$outside -max $fabric_budget [get_ports $fabric_inputs]
set_input_delay {*}$outside -min 0 [get_ports $fabric_inputs]
set_output_delay {*}$outside -max $fabric_budget [get_ports $fabric_outputs]
set_output_delay {*}$outside -min 0 [get_ports $fabric_outputs]

# Channel ports
set_input_delay {*}$outside -max $channel_budget [get_ports $channel_inputs]
set_input_delay {*}$outside -min 0 [get_ports $channel_inputs]
set_output_delay {*}$outside -max $channel_budget [get_ports $channel_outputs]
set_output_delay {*}$outside -min 0 [get_ports $channel_outputs]

# Test mode pins are registered where they are read: half the period, 55% in shift mode
set test_budget [expr {($clock_period > 5000 ? 0.55 : 0.5) * $clock_period}]
set_input_delay {*}$outside -max $test_budget [get_ports {test_mode mbist_mode}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode mbist_mode}]

# Resets count from the port, because their bound is the delay limit above
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Scan ports: 55% of the period
# The stitch gives each clock its own chains in the order of the clock names, so the APB
# domain's chains (pclk) take the last two ports and count from pclk.
set scan_budget [expr {0.55 * $clock_period}]
set scan_port_count 264
set apb_scan_port_count 2
set core_scan_in {}
set core_scan_out {}
for {set scan_index 0} {$scan_index < $scan_port_count - $apb_scan_port_count} {incr scan_index} {
  lappend core_scan_in scan_in\[$scan_index\]
  lappend core_scan_out scan_out\[$scan_index\]
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[262] scan_in[263]}]
set apb_scan_out [get_ports {scan_out[262] scan_out[263]}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set apb_scan_side [at_mean_arrival pclk]
set apb_scan_budget [expr {0.55 * 10000}]
set_input_delay {*}$apb_scan_side -max $apb_scan_budget $apb_scan_in
set_input_delay {*}$apb_scan_side -min 0 $apb_scan_in
set_output_delay {*}$apb_scan_side -max $apb_scan_budget $apb_scan_out
set_output_delay {*}$apb_scan_side -min 0 $apb_scan_out

# APB ports
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
