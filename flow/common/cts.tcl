source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 6_place
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/common/nets.tcl
source $::env(FLOW_DIR)/common/clock_figures.tcl
set block [ord::get_db_block]

# Follows clock buffers up to the net that a port, a gate or a macro drives.
proc tree_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed and read them. Take them off the net here and
# join each to the nearest leaf of the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# A level with hardened blocks builds its own trunk to their clock pins
# (CLOCK_TRUNK_TCL). Its first step takes the pins off the net, and its second
# joins them again once the register tree stands.
if { [info exists ::env(CLOCK_TRUNK_TCL)] } {
  source $::env(CLOCK_TRUNK_TCL)
  trunk_before_tree
}

# clock tree
# A level's own tree settings come in CTS_ARGS.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set options {}
if { [info exists ::env(CTS_ARGS)] } {
  set options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -repair_clock_nets {*}$options

# leaf drivers away from their registers
# The tree builder can put a leaf buffer at its branch point rather than among
# its registers. At the top one such buffer sat 13 um below its 19 registers,
# its leaf ran that distance on M3, and the registers' clock reached 46.0 ps at
# SS once routed. A leaf buffer more than LEAF_DRIVER_REACH (um) outside the
# box of its registers moves to their median, so that the distance is taken by
# the net above it, which runs on the clock layers.
if { [info exists ::env(LEAF_DRIVER_REACH)] } {
  set reach [expr { round($::env(LEAF_DRIVER_REACH) * 1000) }]
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "CLK" && ([string match SDF* $master] || [string match DFF* $master]) } {
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
        continue
      }
      # the tree builder's dummy loads, buffers and inverters, drive nothing
      set output [$inst findITerm Y]
      if { $output == "NULL" || ([$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > 1) } {
        set leaf 0
        break
      }
      lappend dummies $inst
    }
    if { !$leaf || ![llength $xs] } {
      continue
    }
    lassign [pin_center $driver] x y
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set outside [expr { max([lindex $xs 0] - $x, 0, $x - [lindex $xs end]) + max([lindex $ys 0] - $y, 0, $y - [lindex $ys end]) }]
    if { $outside <= $reach } {
      continue
    }
    set inst [$driver getInst]
    set middle [expr { [llength $xs] / 2 }]
    foreach cell [concat $inst $dummies] {
      $cell setLocation [lindex $xs $middle] [lindex $ys $middle]
    }
    incr moved
    utl::info FLW 35 "[$inst getName] moved to the median of its [llength $xs] registers, [expr { $outside / 1000.0 }] um outside their box"
  }
  utl::info FLW 36 "$moved leaf drivers moved to their registers"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {iterm root} $sram_pins {
  set center [pin_center $iterm]
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getName] == [$root getName] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if { [$load getIoType] == "INPUT" && [[$load getInst] isCore] && [[$load getMTerm] getName] == "CLK" } {
        set leaf 1
        break
      }
    }
    if { !$leaf || [tree_root $net] != $root } {
      continue
    }
    lassign [pin_center $driver] x y
    set distance [expr { abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 20 "no leaf of the register tree for [[$iterm getInst] getName]"
  }

  # A buffer of its own keeps the macro's pin load and wire off the registers'
  # leaf, whose transition it broke at SS.
  set leaf_driver [[net_driver $best] getInst]
  set branch [[$leaf_driver findITerm A] getNet]
  set name [string map {/ _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # beside the leaf driver, so that the branch net keeps its length and the
  # buffer's own output carries the wire to the macro
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 21 "[[$iterm getInst] getName]/clk on [$buffer getName] beside [$leaf_driver getName], [expr { $best_distance / 1000.0 }] um away"
}

global_connect

if { [info exists ::env(CLOCK_TRUNK_TCL)] } {
  trunk_after_tree
}

# clock port loads
# The tree builder puts each root buffer among its sinks, so in the partition
# the clk pin drove 130 um of wire to its two roots and the first root's input
# reached 56 ps at SS. Each root goes halfway between the pin and its loads, so
# that the port's wire and the root's own share the distance.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$inst isFixed] || ![string match BUF* [$master getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if { [$load getIoType] == "INPUT" } {
        lassign [pin_center $load] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle [expr { [llength $xs] / 2 }]
    set x [expr { ([$box xMin] + [$box xMax]) / 4 + [lindex [lsort -integer $xs] $middle] / 2 - [$master getWidth] / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 4 + [lindex [lsort -integer $ys] $middle] / 2 - [$master getHeight] / 2 }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    utl::info FLW 26 "[$inst getName] moved to [expr { $x / 1000.0 }] [expr { $y / 1000.0 }], between the [$bterm getName] pin and its loads"
  }
}

# clock buffer sizing
# The tree builder sizes its buffers for the design's 75 ps limit, and branch
# nets with many leaf drivers stay over the 45 ps clock limit at SS. Each pass
# takes the driver of every clock pin over CLOCK_TRANSITION (ps, placement
# wires) one size up. A driver that can't grow (a BUFx24 or a clock gate) is
# moved once to the median of its loads, which shortens the longest wire.
# Passes repeat because a larger buffer loads the net above it.
if { [info exists ::env(CLOCK_TRANSITION)] } {
  set drives {4 8 12 16f 24}
  set centered {}
  set_propagated_clock [all_clocks]
  for { set pass 1 } { $pass <= 6 } { incr pass } {
    estimate_parasitics -placement
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
      if { ![sta::is_clock $pin] || [get_property $pin direction] != "input"
           || [get_property $pin slew_max] <= $::env(CLOCK_TRANSITION) } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if { [lsearch -exact $drivers $inst] < 0 } {
          lappend drivers $inst
        }
      }
    }
    set changed 0
    set kept {}
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set larger ""
      if { [regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive vt] } {
        foreach size $drives {
          if { [string trimright $size f] > $drive } {
            set larger BUFx${size}_ASAP7_75t_$vt
            break
          }
        }
      }
      if { $larger != "" } {
        replace_cell [$inst getName] $larger
        incr changed
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if { [$iterm getIoType] == "INPUT" } {
          lassign [pin_center $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if { [llength $xs] < 2 || [lsearch -exact $centered $inst] >= 0 } {
        lappend kept "[$inst getName] ($master)"
        continue
      }
      set middle [expr { [llength $xs] / 2 }]
      $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
      lappend centered $inst
      incr changed
    }
    utl::info FLW 24 "clock buffer sizing pass $pass: [llength $drivers] drivers of slow clock pins, $changed sized or moved"
    if { [llength $kept] } {
      utl::info FLW 25 "left as they are: [join [lrange $kept 0 4] {, }]"
    }
    if { $changed == 0 } {
      break
    }
  }
}

# clock nets driven by a buffer, each with its driver pin
proc buffered_clock_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      lappend nets $net $driver
    }
  }
  return $nets
}

# nearest leaf net of the same tree, other than net, closer than limit
proc nearest_leaf { leaves net root x y limit } {
  set best NULL
  set best_distance $limit
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_root leaf_x leaf_y
    if { $leaf_net == $net || $leaf_root != $root } {
      continue
    }
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# leaf outliers
# The clusterer can leave a register far from its leaf driver. One 29 um away
# on the release partition took that leaf's routed wire to 52 ps at TT, over
# the 45 ps clock limit. Such a register moves to the nearest leaf of the same
# tree, if one is nearer by LEAF_MARGIN or more.
if { [info exists ::env(LEAF_REACH)] } {
  set reach [expr { round($::env(LEAF_REACH) * 1000) }]
  set margin [expr { round($::env(LEAF_MARGIN) * 1000) }]
  set leaves {}
  foreach {net driver} [buffered_clock_nets $block] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" && [[$iterm getInst] isCore] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] } {
      lappend leaves [list $net [tree_root $net] {*}[pin_center $driver] $sinks]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net root x y sinks
    foreach sink $sinks {
      lassign [pin_center $sink] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $distance <= $reach } {
        continue
      }
      lassign [nearest_leaf $leaves $net $root $sink_x $sink_y [expr { $distance - $margin }]] best best_distance
      if { $best == "NULL" } {
        utl::warn FLW 27 "[[$sink getInst] getName] is [expr { $distance / 1000.0 }] um from its leaf driver, with no nearer leaf"
        continue
      }
      $sink disconnect
      $sink connect $best
      incr moved
      utl::info FLW 28 "[[$sink getInst] getName] moved from [$net getName] ([expr { $distance / 1000.0 }] um) to [$best getName] ([expr { $best_distance / 1000.0 }] um)"
    }
  }
  utl::info FLW 29 "$moved registers moved to a nearer leaf"
}

# registers on branch nets
# The tree builder can hang a register on a net that also drives leaf
# buffers. By the plan that net is then a leaf net, which the trunk rule does
# not hold to the clock layers, and at the top one such net went to M2-M4 and
# reached 71.7 ps at global route. Each such register moves to the nearest net
# of the same tree that drives registers only.
if { [info exists ::env(BRANCH_REGISTERS)] } {
  set leaves {}
  set branches {}
  foreach {net driver} [buffered_clock_nets $block] {
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [[$iterm getMTerm] getName] == "CLK" && ([string match SDF* $master] || [string match DFF* $master]) } {
        lappend registers $iterm
      } elseif { [string match BUF* $master] } {
        # the tree builder's dummy loads drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" && [llength [$output getITerms]] > 1 } {
          incr buffers
        }
      }
    }
    if { [llength $registers] && $buffers } {
      lappend branches [list $net [tree_root $net] $registers]
    } elseif { [llength $registers] } {
      lappend leaves [list $net [tree_root $net] {*}[pin_center $driver]]
    }
  }
  set moved 0
  foreach branch $branches {
    lassign $branch net root registers
    foreach sink $registers {
      lassign [pin_center $sink] sink_x sink_y
      lassign [nearest_leaf $leaves $net $root $sink_x $sink_y inf] best best_distance
      if { $best == "NULL" } {
        utl::warn FLW 30 "[[$sink getInst] getName] stays on the branch net [$net getName], with no leaf of its tree"
        continue
      }
      $sink disconnect
      $sink connect $best
      incr moved
      utl::info FLW 31 "[[$sink getInst] getName] moved from the branch net [$net getName] to [$best getName] ([expr { $best_distance / 1000.0 }] um)"
    }
  }
  utl::info FLW 32 "$moved registers moved from branch nets to leaves"
}

# Port budgets count from the mean clock arrival at the registers, which the
# built tree now gives.
read_constraints clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_clock_min_period >> $report_dir/cts_skew.rpt
set tree_figures [clock_tree_figures 45]

# repair after the tree
# The margins cover the step from placement estimates to extracted wires, which
# left 43 data pins over the transition limit on the first routed partition.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
# Setup repair removes buffers and hold buffers load the nets that they split,
# which left pins over the transition limit after the first round. The buffers
# that fix them cost the partition 19 ps of setup, which a second setup round
# takes back within the hold margin.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
legalize_with_port_buffers
check_legal
check_supplies
estimate_parasitics -placement
check_constrained

set file [open $report_dir/cts.rpt w]
puts $file "flow constraints, placement parasitics, propagated clocks"
puts $file "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $file "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $file "clock tree as built"
puts $file [join $tree_figures \n]
puts $file "clock tree after repair"
puts $file [join [clock_tree_figures 45] \n]
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/cts_paths.rpt

save_stage 7_cts
