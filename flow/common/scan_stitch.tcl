source $::env(FLOW_DIR)/common/nets.tcl

# Walks from a flop's clock pin back through clock gates and buffers to the
# clock port.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
    set iterm [$inst findITerm $input]
    if { $iterm == "NULL" } {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Takes the scan output port from its tie cell and feeds it from the chain's
# last flop, through the port buffer where synthesis or buffer_ports left one.
proc connect_scan_out { port source } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      $driver disconnect
      break
    }
    if { ![string match BUF* $master] } {
      utl::error FLW 40 "$port is driven by [$inst getName] ($master), not by a tie cell"
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set upstream_driver [net_driver $upstream]
    if { $upstream_driver != "NULL" && [string match TIE* [[[$upstream_driver getInst] getMaster] getName]] } {
      $input disconnect
      $input connect $source
      return
    }
    set net $upstream
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port}_scan_buffer]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set pin [lindex [[[$block findBTerm $port] getBPins] 0] 0]
  set box [lindex [$pin getBoxes] 0]
  $buffer setLocation [$box xMin] [expr { [[$block getCoreArea] yMin] }]
  $buffer setPlacementStatus PLACED
}

proc scan_in_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set port_offset $::env(SCAN_PORT_OFFSET)

# flops by clock
set clock_flops [dict create]
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { ![dict exists $clock_of_net $net] } {
    dict set clock_of_net $net [clock_root $net]
  }
  set clock [dict get $clock_of_net $net]
  if { $clock == "" } {
    utl::error FLW 41 "no clock port found for [$inst getName]"
  }
  dict lappend clock_flops $clock $inst
}

# chains per clock
# Every clock gets chains in proportion to its flops, at least one, and no
# chain runs over the limit.
set total 0
dict for {clock flops} $clock_flops {
  incr total [llength $flops]
}
set clock_chains [dict create]
set assigned 0
foreach clock [lsort [dict keys $clock_flops]] {
  set count [llength [dict get $clock_flops $clock]]
  set chains [expr { max(1, int(round(double($chain_count) * $count / $total))) }]
  dict set clock_chains $clock $chains
  incr assigned $chains
}
set largest ""
dict for {clock flops} $clock_flops {
  if { $largest == "" || [llength $flops] > [llength [dict get $clock_flops $largest]] } {
    set largest $clock
  }
}
dict incr clock_chains $largest [expr { $chain_count - $assigned }]
dict for {clock chains} $clock_chains {
  set count [llength [dict get $clock_flops $clock]]
  if { $chains < 1 || $count > $chains * $chain_limit } {
    utl::error FLW 42 "$count flops on $clock do not fit $chains chains of $chain_limit"
  }
}

# chain order by location
# Each clock's flops are cut into vertical strips of equal count, one a chain,
# and the strips go west to east to that clock's ports in the order of their
# pins along the edge. A chain climbs one half of its strip and comes back down
# the other, ending in the half nearer its scan_out pin.
set chain_lists {}
set chain_clocks {}
set chain_ports {}
set port $port_offset
foreach clock [lsort [dict keys $clock_chains]] {
  set chains [dict get $clock_chains $clock]
  set ports {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set pin [lindex [[$block findBTerm scan_out\[$port\]] getBPins] 0]
    lappend ports [list $port [[$pin getBBox] xMin]]
    incr port
  }
  set ports [lsort -integer -index 1 $ports]
  set flops {}
  foreach inst [dict get $clock_flops $clock] {
    lappend flops [list $inst {*}[flop_center $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lassign [lindex $ports $chain] chain_port pin_x
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set strip [lrange $flops $first $last]
    set half [expr { [llength $strip] / 2 }]
    set west [lrange $strip 0 [expr { $half - 1 }]]
    set east [lrange $strip $half end]
    if { $pin_x < [lindex $strip $half 1] } {
      set order [concat [lsort -integer -index 2 $east] [lsort -integer -decreasing -index 2 $west]]
    } else {
      set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    }
    lappend chain_lists [lmap item $order { lindex $item 0 }]
    lappend chain_clocks $clock
    lappend chain_ports $chain_port
  }
}

# stitching
set sync_pattern {*.meta*}
set file [open $level_dir/scan_chains.txt w]
puts $file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out; every SDFH inverts"
for { set chain 0 } { $chain < [llength $chain_lists] } { incr chain } {
  set flops [lindex $chain_lists $chain]
  if { [string match $sync_pattern [[lindex $flops end] getName]] && [llength $flops] > 1 } {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set port [lindex $chain_ports $chain]
  set source [scan_in_net scan_in\[$port\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    if { $source == "NULL" } {
      set source [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $source
    }
  }
  connect_scan_out scan_out\[$port\] $source
  puts $file "chain $port scan_in\[$port\] scan_out\[$port\] [lindex $chain_clocks $chain] [llength $flops]"
  foreach inst $flops {
    puts $file [$inst getName]
  }
}
close $file

# unused tie cells
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set net [[$inst getFirstOutput] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

set lengths [lmap flops $chain_lists { llength $flops }]
utl::info FLW 43 "[llength $chain_lists] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
