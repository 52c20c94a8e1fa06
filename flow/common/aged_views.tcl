source $::env(FLOW_DIR)/common/setup.tcl
load_stage 10_final
read_spef $level_dir/$level.spef

# The plain view of this corner gives each timed port and its clock.
set corner $::env(VIEW_CORNER)
set plain $level_dir/${level}_$corner.lib
set port_clock [dict create]
set port ""
set in [open $plain]
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
    set port $name
  } elseif { $port ne "" && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
    if { ![dict exists $port_clock $port] } {
      dict set port_clock $port $clock
    }
  }
}
close $in

# Port delays count from the clock ports with no source latency, as in the
# views, rather than from the SDC's reference registers, whose own arrival the
# derates would move.
set clk_period 976.5625
foreach clock [lsort -unique [dict values $port_clock]] {
  set period [expr { $clock eq "clk" ? $clk_period : 10000 }]
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
dict for {port clock} $port_clock {
  set object [get_ports $port]
  if { [get_property $object direction] eq "input" } {
    set_input_delay -clock $clock 0 $object
  } else {
    set_output_delay -clock $clock 0 $object
  }
}

# the top's asynchronous resets reach only clears
set sta_recovery_removal_checks_enabled 1

proc slacks { port_clock } {
  set result [dict create]
  dict for {port clock} $port_clock {
    set object [get_ports $port]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $object $property]
    }
    dict set result $port $values
  }
  return $result
}

# the level's derates, as sign-off's aged modes apply them
set plain_slacks [slacks $port_clock]
set constraints [file dirname [file normalize $::env(SDC_FILE)]]
source $constraints/prb_aging.sdc
set aged_slacks [slacks $port_clock]

# Each line gives a port, its direction and how much later the derates make
# each check or arrival: setup and hold at an input, the latest and earliest
# arrival at an output, rise then fall, in ps. A transition that no path times
# (a reset that is only asserted low) is written as a dash.
set out [open $level_dir/${level}_${corner}_aging.txt w]
dict for {port clock} $port_clock {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set shifts {}
  foreach before [dict get $plain_slacks $port] after [dict get $aged_slacks $port] index {0 1 2 3} {
    set untimed [expr { $before eq "" || $after eq "" || abs($before) > 1e20 || abs($after) > 1e20 }]
    if { $untimed } {
      lappend shifts -
    } elseif { $direction eq "input" || $index < 2 } {
      lappend shifts [format %.3f [expr { $before - $after }]]
    } else {
      lappend shifts [format %.3f [expr { $after - $before }]]
    }
  }
  if { [lsearch -exact -not $shifts -] < 0 } {
    utl::error FLW 20 "$port has no timed path at $corner"
  }
  puts $out "$port $direction [join $shifts { }]"
}
close $out
