# Clock-net transitions at the worst corner and clock arrivals at the registers
# and SRAMs, as report lines. Every pin that the timer counts as a clock pin is
# read for its transition, the registers' and macros' own clock pins too.
proc clock_tree_figures { limit } {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if { [sta::is_clock $pin] } {
      lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set over 0
  foreach pair $slews {
    if { [lindex $pair 1] > $limit } {
      incr over
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival < 1e20 } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if { $count == 0 || [llength $slews] == 0 } {
    utl::error FLW 7 "no clock arrivals or clock pins to measure"
  }
  set lines {}
  lappend lines [format "clock pins %d, worst transition %.1f ps, over %g ps %d" \
    [llength $slews] [lindex $slews 0 1] $limit $over]
  foreach pair [lrange $slews 0 4] {
    lappend lines [format "  %6.1f ps  %s" [lindex $pair 1] [lindex $pair 0]]
  }
  lappend lines [format "register clock arrival, %d pins: median %.1f ps, 99%% %.1f ps, latest %.1f ps, spread %.1f ps" \
    $count [lindex $arrivals [expr { $count / 2 }]] [lindex $arrivals [expr { int($count * 0.99) }]] \
    [lindex $arrivals end] [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
  return $lines
}
