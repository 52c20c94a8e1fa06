# clock trunk to the partitions
# Each column's two clk pins face each other across the spine. The trunk leaves
# the clk port on the north edge, runs down the central channel to the middle
# of the spine, and splits there into four branches along the spine, one to a
# tap between each column's pins. Every branch has the same number of buffers,
# so that the taps stay within a few picoseconds of each other.

set trunk_master BUFx24_ASAP7_75t_L
set trunk_step 100.0
set branch_buffers 2
set clock_max_wire 60

proc trunk_before_tree {} {
  global trunk_pins
  set trunk_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "prb_channel" } {
      set iterm [$inst findITerm clk]
      lappend trunk_pins $iterm
      $iterm disconnect
    }
  }
  if { [llength $trunk_pins] != 8 } {
    utl::error FLW 70 "found [llength $trunk_pins] partition clk pins, expected 8"
  }
}

# a buffer at x y (um) from net input, driving a new clock net
proc trunk_buffer { name x y input } {
  global trunk_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $trunk_master]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers evenly spaced on the straight line from x0 y0 to x1 y1, the last one
# at the end; returns the last net
proc trunk_chain { prefix count x0 y0 x1 y1 input } {
  set net $input
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr { $x0 + ($x1 - $x0) * $index / double($count) }]
    set y [expr { $y0 + ($y1 - $y0) * $index / double($count) }]
    set net [trunk_buffer ${prefix}_$index $x $y $net]
  }
  return $net
}

proc trunk_after_tree {} {
  global trunk_pins trunk_step branch_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The register tree's branches reach across the spine and the strips, and
  # the tree builder left their transitions near 165 ps at SS. Long clock
  # wires get repeaters. The trunk comes after, so that its branches keep the
  # buffer counts that balance them.
  repair_clock_nets -max_wire_length $::clock_max_wire

  # geometry from the placed partitions and the port
  set port [$block findBTerm clk]
  set root [$port getNet]
  set port_box [$port getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
  set port_y [expr { [$port_box yMin] / double($dbu) }]
  set west [[$block findInst u_channel1] getBBox]
  set east [[$block findInst u_channel2] getBBox]
  set north [[$block findInst u_channel1] getBBox]
  set south [[$block findInst u_channel5] getBBox]
  set channel_x [expr { ([$west xMax] + [$east xMin]) / 2.0 / $dbu }]
  set spine_y [expr { ([$south yMax] + [$north yMin]) / 2.0 / $dbu }]
  set north_edge [expr { [$north yMax] / double($dbu) }]

  # port to the middle of the spine: across the north strip, then down the
  # central channel
  set net [trunk_buffer clktrunk_port $port_x [expr { $port_y - 4.0 }] $root]
  set net [trunk_buffer clktrunk_turn $channel_x [expr { $north_edge + 4.0 }] $net]
  set count [expr { max(1, int(ceil(($north_edge - $spine_y) / $trunk_step))) }]
  set center [trunk_chain clktrunk_down $count $channel_x $north_edge $channel_x $spine_y $net]

  # one branch to each column's tap
  set taps {}
  foreach iterm $trunk_pins {
    lassign [pin_center $iterm] x y
    dict lappend taps [expr { round($x / double($dbu) * 10) / 10.0 }] $iterm
  }
  # The inner columns lie a third as far from the split as the outer ones, so
  # their branches take one buffer more to arrive with them.
  set column 0
  set farthest [tcl::mathfunc::max {*}[lmap x [dict keys $taps] { expr { abs($x - $channel_x) } }]]
  foreach x [lsort -real [dict keys $taps]] {
    set count $branch_buffers
    if { abs($x - $channel_x) < $farthest / 2 } {
      incr count
    }
    set net [trunk_chain clktrunk_column$column $count $channel_x $spine_y $x $spine_y $center]
    foreach iterm [dict get $taps $x] {
      $iterm connect $net
    }
    utl::info FLW 71 "partition clk pins [llength [dict get $taps $x]] at x $x on [$net getName]"
    incr column
  }
  global_connect
}
