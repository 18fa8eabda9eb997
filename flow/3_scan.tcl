source flow/common.tcl
load_checkpoint 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# SWAP
# Every flop becomes the scan flop of the same drive and threshold. SDFH has only QN, like
# DFFHQN, but more pins, so the instance is made anew under its own name.
set scan_enable [port_net scan_en]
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

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, traced back through clock
# gates and buffers.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      foreach input {CLK A} {
        set driver_pin [$driver findITerm $input]
        if {$driver_pin ne "NULL"} {
          set next [$driver_pin getNet]
          break
        }
      }
    }
    set net $next
  }
  error "no clock port behind [$flop getName]"
}

set domains [dict create]
foreach flop $flops {
  dict lappend domains [clock_port $flop] $flop
}

# CHAINS
# Each domain gets chains in proportion to its flops, at least one. Flops are dealt to
# the chains in name order for now. The chains are stitched again by location once the
# cells are placed, which shortens them.
# Too many flops for the chains is reported and left to the floorplan check, so that the
# rest of the flow can still be judged.
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_max} {
  puts "scan: WARNING $flop_count flops need [expr {($flop_count + $scan_chain_max - 1) / $scan_chain_max}] chains of $scan_chain_max, but the design has $scan_chains"
}
set chain_counts [dict create]
set assigned 0
foreach domain [lsort [dict keys $domains]] {
  set share [expr {max(1, round(double($scan_chains) * [llength [dict get $domains $domain]] / $flop_count))}]
  dict set chain_counts $domain $share
  incr assigned $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chain_counts] 0]
dict incr chain_counts $largest [expr {$scan_chains - $assigned}]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

set chain_file [open $build/3_scan.chains w]
set chain $scan_chain_first
foreach domain [lsort [dict keys $domains]] {
  set members [lsort -command by_name [dict get $domains $domain]]
  set remaining [dict get $chain_counts $domain]
  while {$remaining > 0} {
    set length [expr {([llength $members] + $remaining - 1) / $remaining}]
    set links [lrange $members 0 [expr {$length - 1}]]
    set members [lrange $members $length end]
    incr remaining -1

    # A chain must not end on a synchronizer's first stage.
    if {[llength $links] > 1 && [regexp $sync_first_stage [[lindex $links end] getName]]} {
      set links [linsert [lrange $links 0 end-1] end-1 [lindex $links end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $links {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $chain_file "$chain $domain [$flop getName]"
    }

    # The scan output moves from its tie cell to the last flop of the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL"} {
      foreach pin [$tie_net getITerms] {
        set driver [$pin getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tie_net
    }
    $out_port connect $previous
    puts "scan: chain $chain on $domain with [llength $links] flops"
    incr chain
  }
}
close $chain_file

save_checkpoint 3_scan
write_verilog $build/3_scan.v
