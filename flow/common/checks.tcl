proc check_supplies { {legalized 1} } {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        incr open
        if { $open <= 10 } {
          utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 4 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if { !$legalized } {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

proc check_constrained { } {
  global report_dir
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $report_dir/check_setup.rpt
  set file [open $report_dir/check_setup.rpt]
  set text [read $file]
  close $file
  if { [string trim $text] != "" } {
    utl::error FLW 5 "check_setup found unconstrained or unclocked objects, see $report_dir/check_setup.rpt"
  }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { ![$inst isFixed] } {
      utl::error FLW 10 "macro $name is not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if { $value % $grid != 0 } {
        utl::error FLW 11 "macro $name is off the manufacturing grid"
      }
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 12 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
           && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
        utl::error FLW 13 "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [expr { [llength $boxes] / 2 }]
}

proc check_legal { } {
  global report_dir
  if { [catch { check_placement -verbose -report_file_name $report_dir/check_placement.rpt } message] } {
    utl::error FLW 14 "check_placement failed: $message"
  }
  check_macros
}
