# Trunk nets carry no clock pin of a register, an SRAM or a clock gate. A
# partition's clock pin is a trunk load.
proc trunk_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { [$master isBlock] ? [string match fakeram* [$master getName]] : [$iterm getSigType] == "CLOCK" } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      lappend nets $net
    }
  }
  return $nets
}

# The global router leaves a few trunk nets partly on lower layers in spite of
# its clock layer range. Each such run of guides is moved up to the trunk layer
# of its direction, with via guides at both ends, so that detailed routing
# keeps the net on the trunk layers but for the via stacks at its pins.
proc lift_trunk_guides { low high } {
  set tech [ord::get_db_tech]
  set bottom [[$tech findLayer $low] getRoutingLevel]
  set top [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  for { set level 1 } { $level <= $top } { incr level } {
    lappend layers [$tech findRoutingLayer $level]
  }
  set moved 0
  set nets 0
  foreach net [trunk_nets] {
    set runs {}
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set box [$guide getBox]
      if { $level >= $bottom || [$box dx] == [$box dy] } {
        continue
      }
      lappend runs $guide
    }
    if { ![llength $runs] } {
      continue
    }
    incr nets
    foreach guide $runs {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set horizontal [expr { [$box dx] > [$box dy] }]
      set target $top
      if { [[lindex $layers [expr { $top - 1 }]] getDirection] != ($horizontal ? "HORIZONTAL" : "VERTICAL") } {
        set target $bottom
      }
      set layer [lindex $layers [expr { $target - 1 }]]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set side [expr { min([$box dx], [$box dy]) }]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      if { $horizontal } {
        set ends [list [list $x1 $y1 [expr { $x1 + $side }] $y2] [list [expr { $x2 - $side }] $y1 $x2 $y2]]
      } else {
        set ends [list [list $x1 $y1 $x2 [expr { $y1 + $side }]] [list $x1 [expr { $y2 - $side }] $x2 $y2]]
      }
      foreach end $ends {
        for { set via $level } { $via < $target } { incr via } {
          odb::dbGuide_create $net [lindex $layers [expr { $via - 1 }]] [lindex $layers $via] [odb::new_Rect {*}$end] 0
        }
      }
      incr moved
    }
  }
  utl::info FLW 31 "$moved guide runs of $nets trunk nets moved up to $low-$high"
}

# A trunk guide can lie on a gcell whose tracks on its layer are all under a
# supply strap (a VSS strap on M7 covered a whole gcell column at the top, a
# VDD and VSS pair on M6 a whole row in the partition). The router then takes
# the next layer below that runs the same way, for up to 10 um. Every guide of
# a trunk net on the trunk layers is widened by one gcell on each side, so
# that a free track beside the strap lies inside the guide.
proc widen_trunk_guides { low high } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bottom [[$tech findLayer $low] getRoutingLevel]
  set top [[$tech findLayer $high] getRoutingLevel]
  set xs [[$block getGCellGrid] getGridX]
  set step [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set die [$block getDieArea]
  set widened 0
  foreach net [trunk_nets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if { [$layer getRoutingLevel] < $bottom || [$via getRoutingLevel] > $top } {
        continue
      }
      set box [$guide getBox]
      set rect [odb::new_Rect [expr { max([$die xMin], [$box xMin] - $step) }] [expr { max([$die yMin], [$box yMin] - $step) }] \
        [expr { min([$die xMax], [$box xMax] + $step) }] [expr { min([$die yMax], [$box yMax] + $step) }]]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via $rect $congested
      incr widened
    }
  }
  utl::info FLW 34 "$widened guides of trunk nets widened by one gcell"
}

# Guides below the trunk layers that are longer than the one gcell of a via
# stack at a pin, which detailed routing would follow off those layers.
proc trunk_guide_figures { low high } {
  set tech [ord::get_db_tech]
  set bottom [[$tech findLayer $low] getRoutingLevel]
  set top [[$tech findLayer $high] getRoutingLevel]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set trunk [trunk_nets]
  set off 0.0
  set nets {}
  foreach net $trunk {
    set length 0.0
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set box [$guide getBox]
      set span [expr { max([$box dx], [$box dy]) - min([$box dx], [$box dy]) }]
      if { ($level < $bottom || $level > $top) && $span > 0 } {
        set length [expr { $length + $span / double($dbu) }]
      }
    }
    if { $length > 0 } {
      set off [expr { $off + $length }]
      lappend nets [list [$net getName] $length]
    }
  }
  set nets [lsort -real -decreasing -index 1 $nets]
  set line [format "trunk nets %d, route guides off %s-%s %.1f um in %d nets" [llength $trunk] $low $high $off [llength $nets]]
  foreach pair [lrange $nets 0 2] {
    append line [format ", %s %.1f um" {*}$pair]
  }
  return $line
}
