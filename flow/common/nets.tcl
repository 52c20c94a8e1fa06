proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Buffers that stand alone between a signal port and the logic, from
# buffer_ports or the scan stitch.
proc port_buffers { } {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst $bterm
    }
  }
  return $buffers
}

proc keep_port_nets { keep } {
  foreach {inst bterm} [port_buffers] {
    [$bterm getNet] setDoNotTouch $keep
  }
}

# Port buffers are FIRM at their pins from placement on. Repair can make one
# wider, so that it overlaps a neighbour, and only the legalizer can clear
# that: they are released around each legalization, which moves only cells
# that are not legal.
proc legalize_with_port_buffers { } {
  set buffers {}
  foreach {inst bterm} [port_buffers] {
    if { [$inst getPlacementStatus] == "FIRM" } {
      $inst setPlacementStatus PLACED
      lappend buffers $inst
    }
  }
  detailed_placement
  foreach inst $buffers {
    $inst setPlacementStatus FIRM
  }
}

# Puts each port buffer at its pin, inside the core, for the legalizer to place.
proc place_port_buffers { } {
  set core [[ord::get_db_block] getCoreArea]
  foreach {inst bterm} [port_buffers] {
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr { ([$box xMin] + [$box xMax] - [$master getWidth]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax] - [$master getHeight]) / 2 }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
  }
}
