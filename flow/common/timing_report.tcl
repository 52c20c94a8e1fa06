source $::env(FLOW_DIR)/common/setup.tcl
load_stage 10_final
read_spef $level_dir/$level.spef

set mode $::env(REPORT_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(TIMING_DIR)/$level
file mkdir $out
set name ${mode}_$corner
set title "$level, $mode at $corner, layouts $::env(TIMING_LAYOUTS), report at $::env(TIMING_COMMIT)"

# transition bounds at SS, ps
set bounds {data 75 clock 45}

read_constraints SIGNOFF_MODE $mode clock_tree_built 1
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    set_propagated_clock $clock
  }
}

# parasitic annotation
# Unused input ports and tie cells have no net in the SPEF, so only a driver
# with a load counts as missing.
proc has_loads { pin } {
  set pins [$pin connected_pin_iterator]
  set found 0
  while { [$pins has_next] } {
    set other [$pins next]
    if { $other ne $pin && [$other is_load] } {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  if { [regexp {^ (\S+)$} $line -> driver] } {
    set pin [sta::find_pin $driver]
    if { $pin eq "NULL" } {
      set pin [get_ports -quiet $driver]
    }
    if { $pin eq "" } {
      utl::error FLW 70 "parasitic annotation lists $driver, which is neither a pin nor a port"
    }
    if { [has_loads $pin] } {
      lappend loaded $driver
    } else {
      incr unloaded
    }
  } elseif { $line ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] } {
    utl::error FLW 71 "unparsed annotation line: $line"
  }
}
if { [llength $loaded] > 0 } {
  utl::error FLW 72 "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

# slack
# Setup is read at SS and hold at FF. A hold check takes the early data path,
# so the aged modes' late data derate has no part in it and only the late
# clock derate acts, on the capture clock.
set side [expr { $corner eq "slow" ? "max" : "min" }]
set check [expr { $side eq "max" ? "setup" : "hold" }]
if { [sta::worst_slack_cmd $side] > 1e-3 } {
  utl::error FLW 74 "no $check check was timed"
}
set file [open $out/$name.rpt w]
puts $file $title
puts $file "10_final.odb with $level.spef, clocks propagated"
puts $file "unannotated drivers without loads $unloaded"
puts $file [format "%s worst slack %.1f ps, total negative slack %.1f ps, failing endpoints %d of %d" \
  $check [sta::format_time [sta::worst_slack_cmd $side] 3] [sta::format_time [sta::total_negative_slack_cmd $side] 3] \
  [sta::endpoint_violation_count $side] [llength [sta::endpoints]]]
puts $file ""
close $file
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $out/$name.rpt
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/$name.rpt

# transitions
if { $corner eq "slow" } {
  set counts {data 0 clock 0}
  set over {data 0 clock 0}
  set slews {data {} clock {}}
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::find_pin [get_full_name $port]]
  }
  foreach pin $pins {
    if { $pin eq "NULL" } {
      utl::error FLW 75 "a port without a pin"
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      utl::error FLW 73 "no slew at [get_full_name $pin]"
    }
    set kind [expr { [sta::is_clock $pin] ? "clock" : "data" }]
    dict incr counts $kind
    if { $slew > [dict get $bounds $kind] } {
      dict incr over $kind
    }
    dict lappend slews $kind [list $slew [get_full_name $pin]]
  }

  set file [open $out/${name}_transitions.rpt w]
  puts $file $title
  puts $file "10_final.odb with $level.spef, worst of rise and fall"
  foreach kind {data clock} {
    set sorted [lsort -real -decreasing -index 0 [dict get $slews $kind]]
    lassign [lindex $sorted 0] worst worst_pin
    puts $file [format "%s pins over %d ps: %d of %d, worst %.1f ps at %s" $kind [dict get $bounds $kind] \
      [dict get $over $kind] [dict get $counts $kind] $worst $worst_pin]
    dict set slews $kind $sorted
  }
  foreach kind {data clock} {
    puts $file "\nworst $kind pins"
    foreach pair [lrange [dict get $slews $kind] 0 19] {
      puts $file [format "  %7.1f  %s" {*}$pair]
    }
  }
  close $file
}
