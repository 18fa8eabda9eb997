set ::clock_tree_built 1
source flow/common.tcl

# START
# The signed-off cluster's final database is read from its own build folder and left as it is.
set start $::env(ECO_START)
read_libraries $repair_corners
read_db $start/6_final.odb
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc add_cell {master_name inst_name reference} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $inst_name]
  set location [[find_inst $reference] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# NETS OF THE START
# The names are those of the signed-off netlist. The OR3 gives the inverted result strobe
# before the APB reset, from the toggle compare and the two block flags.
set seen_flop    {u_xing_result.apb_seen_q$_DFF_P_}
set strobe_gate  _08266_
set pclk_net     [pin_net $seen_flop CLK]
set core_pend_n  [pin_net {u_xing_cmd.u_sync_core_pend.stage_q[1]$_DFF_P_} QN]
set apb_pend_n   [pin_net {u_xing_cmd.apb_pend_q$_SDFFE_PP1P_} QN]
set apb_reset_n  [pin_net _08267_ B]
set strobe_n     [pin_net $strobe_gate Y]

set changed_nets [list $pclk_net $core_pend_n $apb_pend_n $apb_reset_n $strobe_n]

# EDITS
# apb_block_q holds apb_block for one pclk cycle, and the strobe is held off while it is set.
# The router follows the edits from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

set block_nand [add_cell NAND3x1_ASAP7_75t_R eco_e1_block_nand $seen_flop]
set block_flop [add_cell DFFHQNx1_ASAP7_75t_R {u_xing_result.apb_block_q$_DFF_P_} $seen_flop]
set block_inv  [add_cell INVx1_ASAP7_75t_R eco_e1_block_inv $seen_flop]
set strobe_or  [add_cell OR2x2_ASAP7_75t_R eco_e1_strobe_or $strobe_gate]

set apb_block    [odb::dbNet_create $block eco_e1_apb_block]
set block_q_n    [odb::dbNet_create $block eco_e1_apb_block_q_n]
set block_q      [odb::dbNet_create $block eco_e1_apb_block_q]
set strobe_early [odb::dbNet_create $block eco_e1_strobe_n]

connect $block_nand A $core_pend_n
connect $block_nand B $apb_pend_n
connect $block_nand C $apb_reset_n
connect $block_nand Y $apb_block
connect $block_flop CLK $pclk_net
connect $block_flop D $apb_block
connect $block_flop QN $block_q_n
connect $block_inv A $block_q_n
connect $block_inv Y $block_q

[[find_inst $strobe_gate] findITerm Y] disconnect
connect [find_inst $strobe_gate] Y $strobe_early
connect $strobe_or A $strobe_early
connect $strobe_or B $block_q
connect $strobe_or Y $strobe_n

global_connect

# PLACEMENT
# Only the new cells move. Every other cell is locked while the placer legalizes them.
set new_cells [list $block_nand $block_flop $block_inv $strobe_or]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ROUTING
# The touched nets lose their wires and are routed again with the new ones.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/6_5_eco.drc.rpt -verbose 1
set channel [open $build/6_5_eco.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations left"
if {$violations} {
  error "$violations routing violations after the ECO route"
}
set antennas [check_antennas -report_file $build/6_5_eco.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after the ECO route"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint 6_5_eco
