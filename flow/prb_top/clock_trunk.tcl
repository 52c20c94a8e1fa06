# clock trunk and register branches
# Every partition pin is the same number of stages and the same wire length
# from the port. The top's registers are balanced to the partitions' flops, at
# the pins' arrival plus PARTITION_CLOCK_LATENCY (the partition's mean flop
# latency at SS with the aged clock derate).

set trunk_master BUFx24_ASAP7_75t_L
set branch_master BUFx12_ASAP7_75t_L
set delay_master BUFx4_ASAP7_75t_L
set trunk_step 80.0
set branch_step 80.0
set tile_width 70.0
set tile_height 60.0
set tile_minimum 16

# a buffer at x y (um) from net input, driving a new clock net
proc trunk_buffer { name x y input { master_name "" } } {
  if { $master_name == "" } {
    set master_name $::trunk_master
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers evenly spaced from x0 y0 to x1 y1, no stage longer than step, the
# last one at the end; returns the last net
proc trunk_chain { prefix x0 y0 x1 y1 input step { master_name "" } } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set net $input
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr { $x0 + ($x1 - $x0) * $index / double($count) }]
    set y [expr { $y0 + ($y1 - $y0) * $index / double($count) }]
    set net [trunk_buffer ${prefix}_$index $x $y $net $master_name]
  }
  return $net
}

proc trunk_before_tree {} {
  global trunk_step branch_step tile_width tile_height tile_minimum branch_master
  global trunk_pins branch_nets branch_members branch_feeds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # partition pins off the net
  set trunk_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "prb_channel" } {
      set iterm [$inst findITerm clk]
      lappend trunk_pins $iterm
      $iterm disconnect
    }
  }
  if { [llength $trunk_pins] != 8 } {
    utl::error FLW 70 "found [llength $trunk_pins] partition clk pins, expected 8"
  }

  # geometry from the placed partitions and the port
  set port [$block findBTerm clk]
  set root [$port getNet]
  set port_box [$port getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
  set port_y [expr { [$port_box yMin] / double($dbu) }]
  set west [[$block findInst u_channel1] getBBox]
  set east [[$block findInst u_channel2] getBBox]
  set south [[$block findInst u_channel5] getBBox]
  set channel_x [expr { ([$west xMax] + [$east xMin]) / 2.0 / $dbu }]
  set spine_y [expr { ([$south yMax] + [$west yMin]) / 2.0 / $dbu }]

  # port to the middle of the spine
  set net [trunk_buffer clktrunk_port $port_x [expr { $port_y - 4.0 }] $root]
  set center [trunk_chain clktrunk_down $port_x [expr { $port_y - 4.0 }] $channel_x $spine_y $net $trunk_step]

  # Registers in the central channel north of the spine branch off the trunk
  # buffer nearest them on the way down, with a twin of their own.
  set channel_taps {}
  foreach inst [$block getInsts] {
    if { [string match clktrunk_down_* [$inst getName]] && [$inst getName] != [[[net_driver $center] getInst] getName] } {
      lassign [$inst getLocation] x y
      lappend channel_taps [list [expr { $y / double($dbu) }] [[$inst findITerm A] getNet] [$inst getName]]
    }
  }

  # the H along the spine
  set columns {}
  foreach iterm $trunk_pins {
    lassign [pin_center $iterm] x y
    dict lappend columns [expr { round($x / double($dbu) * 10) / 10.0 }] $iterm
  }
  set column_x [lsort -real [dict keys $columns]]
  if { [llength $column_x] != 4 } {
    utl::error FLW 72 "partition clk pins stand in [llength $column_x] columns, expected 4"
  }
  set taps {}
  foreach side {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
    set middle_x [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
    set middle [trunk_chain clktrunk_$side $channel_x $spine_y $middle_x $spine_y $center $trunk_step]
    foreach x $pair {
      set column [lsearch $column_x $x]
      set tap [trunk_chain clktrunk_column$column $middle_x $spine_y $x $spine_y $middle $trunk_step]
      foreach iterm [dict get $columns $x] {
        $iterm connect $tap
      }
      utl::info FLW 71 "partition clk pins [llength [dict get $columns $x]] at x $x on [$tap getName]"
      # The registers' branches start at the tap's twin on the same net, which
      # arrives with the tap and leaves the tap's load to the partition pins.
      set tap_driver [[net_driver $tap] getInst]
      set feed [[$tap_driver findITerm A] getNet]
      set twin [trunk_buffer clkbranch_column$column $x $spine_y $feed $branch_master]
      dict set taps $column [list $x $spine_y $twin]
    }
  }

  # registers on clk, by tile
  set tiles {}
  foreach iterm [$root getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    if { $iterm == [[$block findInst clktrunk_port] findITerm A] } {
      continue
    }
    lassign [pin_center $iterm] x y
    set key [list [expr { int($x / $dbu / $tile_width) }] [expr { int($y / $dbu / $tile_height) }]]
    dict lappend tiles $key $iterm
  }

  # Tiles with few registers join the nearest larger tile.
  set centers {}
  dict for {key iterms} $tiles {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [pin_center $iterm] x y
      set sx [expr { $sx + $x / double($dbu) }]
      set sy [expr { $sy + $y / double($dbu) }]
    }
    dict set centers $key [list [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]]
  }
  set large {}
  dict for {key iterms} $tiles {
    if { [llength $iterms] >= $tile_minimum } {
      lappend large $key
    }
  }
  if { ![llength $large] } {
    utl::error FLW 73 "no tile holds $tile_minimum registers"
  }
  dict for {key iterms} $tiles {
    if { [lsearch -exact $large $key] >= 0 } {
      continue
    }
    lassign [dict get $centers $key] x y
    set best ""
    set best_distance 0
    foreach other $large {
      lassign [dict get $centers $other] ox oy
      set distance [expr { abs($ox - $x) + abs($oy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    dict set tiles $best [concat [dict get $tiles $best] $iterms]
    dict unset tiles $key
  }

  # one branch a tile, from the nearest column
  set branch_nets {}
  set branch_members {}
  set branch_feeds {}
  set index 0
  foreach key [lsort $large] {
    set iterms [dict get $tiles $key]
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [pin_center $iterm] x y
      set sx [expr { $sx + $x / double($dbu) }]
      set sy [expr { $sy + $y / double($dbu) }]
    }
    set x [expr { $sx / [llength $iterms] }]
    set y [expr { $sy / [llength $iterms] }]
    set source ""
    set best_distance 0
    foreach column {0 1 2 3} {
      set distance [expr { abs([lindex [dict get $taps $column] 0] - $x) }]
      if { $source == "" || $distance < $best_distance } {
        set source $column
        set best_distance $distance
      }
    }
    if { $y > $spine_y + 50.0 && [llength $channel_taps] } {
      set best ""
      foreach tap $channel_taps {
        lassign $tap tap_y net name
        if { $best == "" || abs($tap_y - $y) < abs([lindex $best 0] - $y) } {
          set best $tap
        }
      }
      lassign $best tap_y net name
      set source $name
      if { ![dict exists $taps $name] } {
        dict set taps $name [list $channel_x $tap_y [trunk_buffer clkbranch_$name $channel_x $tap_y $net $branch_master]]
      }
    }
    lassign [dict get $taps $source] tap_x tap_y feed
    set start [trunk_buffer clkbranch${index}_start $tap_x $tap_y $feed $branch_master]
    set net [trunk_chain clkbranch${index}_wire $tap_x $tap_y $x $y $start $branch_step $branch_master]
    set tile_net [trunk_buffer clkbranch${index}_tile $x $y $net $branch_master]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tile_net
    }
    lappend branch_nets [$tile_net getName]
    lappend branch_feeds clkbranch${index}_start
    # odb escapes the brackets of bus bits that the timer's names leave bare
    dict set branch_members [$tile_net getName] [lmap iterm $iterms { string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    utl::info FLW 74 "branch $index from tap $source: [llength $iterms] registers about [format %.1f $x] [format %.1f $y]"
    incr index
  }

  # The tree builder clocks the branches and reg_clk only. Its options come
  # from CTS_ARGS once this step has run.
  set clock_nets [concat $branch_nets [[[$block findBTerm reg_clk] getNet] getName]]
  set options {}
  if { [info exists ::env(CTS_ARGS)] } {
    set options $::env(CTS_ARGS)
  }
  lappend options -clk_nets $clock_nets
  set ::env(CTS_ARGS) $options
  global_connect
}

# mean late arrival (ps) of clk's rising edge at a list of pins
proc mean_arrival { names } {
  global clock_pins
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach name $names {
    if { ![dict exists $clock_pins $name] } {
      continue
    }
    set best ""
    set paths [[lindex [[dict get $clock_pins $name] vertices] 0] path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ \S+ \S+ clk \^} [$path tag]] } {
        set arrival [expr { [$path arrival] * 1e12 }]
        if { $best == "" || $arrival > $best } {
          set best $arrival
        }
      }
    }
    $paths finish
    if { $best != "" } {
      set total [expr { $total + $best }]
      incr count
    }
  }
  if { !$count } {
    return ""
  }
  return [expr { $total / $count }]
}

proc trunk_after_tree {} {
  global trunk_pins branch_members branch_feeds delay_master clock_pins
  set block [ord::get_db_block]

  # target arrival of the top's registers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_pins {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins u_channel*/clk]] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set pin_names [lmap iterm $trunk_pins { expr { "[[$iterm getInst] getName]/clk" } }]
  set pins_arrival [mean_arrival $pin_names]
  if { $pins_arrival == "" } {
    utl::error FLW 75 "no clock arrival at the partition pins"
  }
  foreach pin [get_pins clktrunk*/Y] {
    dict set clock_pins [get_full_name $pin] $pin
    utl::info FLW 79 "[get_full_name $pin] [format %.1f [mean_arrival [list [get_full_name $pin]]]] ps"
  }
  set target [expr { $pins_arrival + $::env(PARTITION_CLOCK_LATENCY) }]
  utl::info FLW 76 "partition pins at [format %.1f $pins_arrival] ps, registers aimed at [format %.1f $target] ps"

  # Each branch gets delay buffers at its start until its registers' mean
  # arrival is within half a buffer of the target.
  set index 0
  foreach {net members} $branch_members {
    set start [$block findInst [lindex $branch_feeds $index]]
    set count 0
    set previous ""
    while { 1 } {
      set arrival [mean_arrival $members]
      if { $arrival == "" } {
        set first [lindex $members 0]
        utl::error FLW 77 "no clock arrival at the registers of $net (first $first, known [dict exists $clock_pins $first], [dict size $clock_pins] clock pins)"
      }
      set short [expr { $target - $arrival }]
      if { $previous != "" } {
        set step [expr { $arrival - $previous }]
      } else {
        set step 20.0
      }
      if { $short < $step / 2.0 || $count >= 24 } {
        break
      }
      set input [[$start findITerm A] getNet]
      lassign [$start getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set delay_net [trunk_buffer [$start getName]_delay$count [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $input $delay_master]
      [$start findITerm A] disconnect
      [$start findITerm A] connect $delay_net
      estimate_parasitics -placement
      set previous $arrival
      incr count
    }
    utl::info FLW 78 "$net: [llength $members] registers at [format %.1f $arrival] ps after $count delay buffers"
    incr index
  }
  global_connect
}
