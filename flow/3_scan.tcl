source flow/common.tcl
load_checkpoint 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# Every flop becomes the scan flop of the same drive and threshold. SDFH has only QN, like
# DFFHQN, but more pins, so the instance is made anew under its own name. The chains are
# stitched once the cells are placed.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set flops {}
set unswapped {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    lappend flops $scan_flop
  } elseif {[string match DFFASRHQN* $master]} {
    # Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay off the chains.
    lappend unscanned [$inst getName]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![$inst isBlock]} {
    lappend unswapped "[$inst getName] ($master)"
  }
}
if {[llength $unswapped]} {
  error "flops without a scan twin: [lrange $unswapped 0 9]"
}
puts "scan: [llength $flops] flops swapped, [llength $unscanned] asynchronous flops left out"

save_checkpoint 3_scan
write_verilog $build/3_scan.v
