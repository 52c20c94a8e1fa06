source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/eco_reports.tcl
source $::env(FLOW_DIR)/common/nets.tcl
set work_dir $level_dir/eco
file mkdir $work_dir

# Extraction orders the wires and drops the router's patches from the database,
# so each database is extracted in a session of its own and only the SPEF is
# read here.
proc extract_stage { name } {
  global level_dir work_dir
  set spef $work_dir/$name.spef
  file delete $spef
  set failed [catch {
    exec env EXTRACT_DB=$level_dir/$name.odb EXTRACT_SPEF=$spef [info nameofexecutable] \
      -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/common/extract.tcl \
      > $work_dir/extract_$name.log 2>@1
  } message]
  if { $failed || ![file exists $spef] || [file size $spef] == 0 } {
    utl::error FLW 70 "extraction of $name failed, see $work_dir/extract_$name.log: $message"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# The timer and the router print names with escaped brackets, as odb keeps them
# in some instance names and not in others, so both spellings are tried.
proc pin_net { name } {
  set block [ord::get_db_block]
  foreach candidate [lsort -unique [list $name [string map {\\ {}} $name]]] {
    set bterm [$block findBTerm $candidate]
    if { $bterm != "NULL" } {
      return [$bterm getNet]
    }
    set split [string last / $candidate]
    if { $split < 0 } {
      continue
    }
    set inst [$block findInst [string range $candidate 0 [expr { $split - 1 }]]]
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $candidate [expr { $split + 1 }] end]]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 71 "no pin $name in the design"
}

# Transition misses, split into clock and data pins. The count must equal the
# timer's own.
proc slew_misses { file } {
  report_check_types -max_slew -violators > $file
  if { [catch { read_slew_report $file } misses] } {
    utl::error FLW 72 $misses
  }
  set clock 0
  set data 0
  set worst {}
  foreach {pin slew} $misses {
    if { $worst == {} } {
      set worst "$pin [format %.1f $slew] ps"
    }
    set net [pin_net $pin]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      incr clock
    } else {
      incr data
    }
  }
  set count [sta::max_slew_violation_count]
  if { $clock + $data != $count } {
    utl::error FLW 73 "$file lists [expr { $clock + $data }] transition misses, the timer counts $count"
  }
  return [list $data $clock $worst]
}

proc timing_summary { phase } {
  global report_dir
  lassign [slew_misses $report_dir/eco_${phase}_electrical.rpt] data clock worst
  return [dict create \
    setup [sta::format_time [sta::worst_slack_cmd max] 1] \
    setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    setup_ends [sta::endpoint_violation_count max] \
    hold [sta::format_time [sta::worst_slack_cmd min] 1] \
    hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    hold_ends [sta::endpoint_violation_count min] \
    data_slew $data clock_slew $clock worst_slew $worst]
}

# clock input pins over a transition bound (ps), slowest first
proc slow_clock_pins { bound } {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if { [sta::is_clock $pin] && [get_property $pin direction] == "input" } {
      set slew [get_property $pin slew_max]
      if { $slew > $bound } {
        lappend pins [list $pin $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

proc write_summary { before after changes } {
  global report_dir
  set rows {
    setup "worst setup slack (ps)" setup_tns "total negative setup slack (ps)"
    setup_ends "setup endpoints failing" hold "worst hold slack (ps)"
    hold_tns "total negative hold slack (ps)" hold_ends "hold endpoints failing"
    data_slew "data pins over the transition limit" clock_slew "clock pins over the transition limit"
    worst_slew "worst transition" violations "router violations"
  }
  set file [open $report_dir/eco.rpt w]
  puts $file "flow constraints, extracted parasitics, propagated clocks"
  puts $file [format "%-40s %-30s %s" "" before after]
  foreach {key title} $rows {
    puts $file [format "%-40s %-30s %s" $title [dict get $before $key] [dict get $after $key]]
  }
  foreach {key value} $changes {
    puts $file "$key $value"
  }
  close $file
}

# A later round starts from the database that the round before it routed
# (see the end of this script).
set round 1
if { [info exists ::env(ECO_ROUND)] } {
  set round $::env(ECO_ROUND)
}
set from [expr { $round > 1 ? "9_eco_[expr { $round - 1 }]" : "9_route" }]
if { ![info exists ::env(ECO_AFTER_CLOCK)] } {
  set ::env(ECO_AFTER_CLOCK) 0
}

# timing of the routed design
load_stage $from
extract_stage $from
read_constraints clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
set before [timing_summary before]
# A later round follows only a round that the router left clean.
set count 0
if { $round == 1 && [catch { read_router_violations $report_dir/route.rpt } count] } {
  utl::error FLW 74 $count
}
dict set before violations $count
# Nets in the router's own violations get new global routes and wires. At the
# top the trunk guides lifted onto M7 ran three column taps into the M7 supply
# straps beside the partition pins, and the router left those shorts.
set violation_nets {}
if { $count > 0 } {
  if { [catch { read_drc_nets $report_dir/route_drc.rpt } names] } {
    utl::error FLW 80 $names
  }
  foreach name $names {
    foreach candidate [lsort -unique [list $name [string map {\\ {}} $name]]] {
      set net [[ord::get_db_block] findNet $candidate]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set violation_nets [$net getName] 1
        break
      }
    }
  }
}
# Pins that a first run of this stage found without an access point. Their
# nets are redrawn with the repair's own, in a fresh session (see below).
set no_access_before {}
if { [info exists ::env(ECO_NO_ACCESS)] } {
  set no_access_before [split [string trim $::env(ECO_NO_ACCESS)]]
}
foreach pin $no_access_before {
  set net [pin_net $pin]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set violation_nets [$net getName] 1
  }
}
set repair_off [expr { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0 }]
# clock pins over the limit
# A level-2 net of the partition's tree, with a BUFx24 driver, reaches level-5
# buffers 50 to 60 um away, and its routed wire takes their inputs over the
# 45 ps clock limit at SS. For each clock pin over CLOCK_ECO_TRANSITION (ps,
# extracted), the loads of its net that lie nearer that pin than the driver get
# a repeater of their own, halfway between the driver and their median, so that
# each of the two nets covers half the distance. CLOCK_ECO_TRANSITION is the
# limit itself, not a margin under it: a repeater delays the clocks behind it
# and advances those of the loads left on the net, so each one moves the skew
# inside the level at both ends, and it goes only where a pin misses the limit.
# The clocks behind a repeater arrive later, and the placement estimates of the
# split nets do not show the hold misses that follow, so the round that inserts
# repeaters only routes them and the next round repairs timing from its own
# extraction, with the first round's hold margin.
set repeaters {}
if { !$repair_off && $round == 1 && [info exists ::env(CLOCK_ECO_TRANSITION)] } {
  set grouped {}
  foreach item [slow_clock_pins $::env(CLOCK_ECO_TRANSITION)] {
    lassign $item pin slew
    set iterm [sta::sta_to_db_pin $pin]
    if { [dict exists $grouped [$iterm getId]] } {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      utl::warn FLW 88 "[get_full_name $pin] at [format %.1f $slew] ps has no driver to split from"
      continue
    }
    lassign [pin_center $driver] driver_x driver_y
    lassign [pin_center $iterm] pin_x pin_y
    set group {}
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if { [$load getIoType] != "INPUT" } {
        continue
      }
      lassign [pin_center $load] x y
      if { abs($x - $pin_x) + abs($y - $pin_y) < abs($x - $driver_x) + abs($y - $driver_y) } {
        lappend group $load
        lappend xs $x
        lappend ys $y
      }
    }
    set loads [llength [$net getITerms]]
    if { [llength $group] == $loads - 1 } {
      utl::warn FLW 88 "[get_full_name $pin] at [format %.1f $slew] ps: every load of [$net getName] lies nearer it than the driver"
      continue
    }
    set middle [expr { [llength $xs] / 2 }]
    set x [expr { ($driver_x + [lindex [lsort -integer $xs] $middle]) / 2 }]
    set y [expr { ($driver_y + [lindex [lsort -integer $ys] $middle]) / 2 }]
    foreach load $group {
      dict set grouped [$load getId] 1
    }
    lappend repeaters [list $net $group $x $y]
    utl::info FLW 86 "[get_full_name $pin] at [format %.1f $slew] ps: [llength $group] of [expr { $loads - 1 }] loads of [$net getName] to a repeater at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
  }
  utl::info FLW 87 "[llength $repeaters] clock repeaters to insert"
}

set pending {}
dict for {key value} $before {
  dict set pending $key --
}
write_summary $before $pending {}

# nothing to repair
# The routed database is passed on unchanged. Its copy gets a new date, so that
# make finds the stage up to date.
# ECO_REPAIR=0 passes the routed database on as it is, for a level whose repair
# round cannot yet be routed.
if { $repair_off || ([llength $repeaters] == 0 && [dict get $before data_slew] == 0
                      && [dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before violations] == 0) } {
  write_summary $before $before [list repair [expr { $repair_off ? "off" : "none" }]]
  file copy -force $level_dir/$from.odb $level_dir/9_eco.odb.tmp
  file rename -force $level_dir/9_eco.odb.tmp $level_dir/9_eco.odb
  file mtime $level_dir/9_eco.odb [clock seconds]
  exit
}

# placement and connections before repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
# Nets that repair changes get placement estimates, the rest keep the extracted
# parasitics. Without a source set, the resizer times changed nets with wire
# load models (EST-0027), and the global router's source stops on nets that it
# has no route for (RSZ-0074).
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement
set repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set repeater_names {}
foreach repeater $repeaters {
  lassign $repeater net group x y
  set name [[[net_driver $net] getInst] getName]
  set buffer [odb::dbInst_create $block $repeater_master clkrep_$name]
  set output [odb::dbNet_create $block clknet_rep_$name]
  $output setSigType CLOCK
  $output setNonDefaultRule [$net getNonDefaultRule]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $group {
    $load connect $output
  }
  $buffer setLocation [expr { $x - [$repeater_master getWidth] / 2 }] [expr { $y - [$repeater_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  lappend repeater_names [$buffer getName]
}
global_connect
if { ![llength $repeaters] } {
  set hold_margin [expr { $round == 1 || $::env(ECO_AFTER_CLOCK) ? $::env(HOLD_MARGIN) : 0 }]
  # No margins here, because the misses are read from extracted parasitics. At the
  # flow's 20% the partition took 35 buffers in 30 nets where 2 buffers cleared
  # every data miss, and setup fell from +14.8 to -31.3 ps once routed.
  repair_design
  # ECO_SETUP=0 leaves setup alone. At the top, setup repair on the routed
  # database stopped with GRT-0703 on the net into a partition's scan input, a
  # path that the flow times with a margin that sign-off does not have.
  set setup_repair [expr { ![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP) != 0 }]
  if { $setup_repair && [sta::worst_slack_cmd max] < 0 } {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    # setup repair leaves the global routes as the source
    est::set_parasitics_src placement
  }
  # Hold repair comes last, because setup repair can take away hold slack.
  # A later round repairs only what misses: its margin was spent in the first,
  # unless that one only inserted clock repeaters.
  # Without a setup margin, hold repair at the top put a 48 ps buffer behind
  # res_ready's first gate and took the paths into the packer from +31.2 to
  # -5.8 ps. With 15 ps it left them at +31.2 and reached the same hold with 61
  # buffers instead of 79.
  repair_timing -hold -setup_margin 15 -hold_margin $hold_margin -verbose
  # hold repair leaves the global routes as the source too
  est::set_parasitics_src placement
  # hold buffers load the nets that they split
  repair_design

  # setup after transition repair
  # Transition repair takes no account of setup. At the top it put a BUFx16f with
  # 47 loads on res_ready's fanout, which took the packer's paths from +28.3 to
  # +2.5 ps here and to -4.0 ps at sign-off. ECO_SETUP_SIZING (ps) wins such
  # paths back by resizing cells only, so no net is added.
  if { [info exists ::env(ECO_SETUP_SIZING)] } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_SIZING) -sequence "sizeup,vt_swap,swap" -repair_tns 100 -verbose
    # setup repair leaves the global routes as the source
    est::set_parasitics_src placement
  }
}

# legalization
# Only new and resized cells may move. They keep a site clear on each side,
# because a new cell that abuts an old one can take the access points of the
# old cell's pins, and the router then stops on them (DRT-1231).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![$inst isFixed] && [[$inst getMaster] isCore] } {
    lappend moving [sta::find_instance $name]
  }
}
if { [llength $moving] } {
  set_placement_padding -instances $moving -left 1 -right 1
}
legalize_with_port_buffers
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal

# wires to redraw
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $now } {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] } {
    incr new_nets
  }
  set touched [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]
                       || [dict exists $violation_nets $name] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
      set touched 1
      break
    }
  }
  if { $touched && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added [expr { [llength [$block getInsts]] - [dict size $cells_before] }]
utl::info FLW 75 "[dict size $changed_cells] cells new, resized or moved ($added added), $rerouted wires destroyed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
check_supplies

# The router draws every net with a non-default rule again, although its pins
# and cells stand: at the top that moved the tile trees' root nets off their
# guides and doubled the trunk below M6-M7. Nets whose wires stand drop their
# rule for this route and take it back after.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$net getWire] != "NULL" } {
    lappend ruled_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 85 "[expr { [llength $ruled_nets] / 2 }] routed nets keep their wires without their non-default rule"

# detailed route
# The router can stop on pins that it finds no access to (DRT-1231), also on
# nets that were not touched, and it can leave violations between new wires and
# old ones that it does not rip up. The wires of the nets named are destroyed as
# well and the router is run again.
set no_access {}
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $level_dir/logs/eco_maze.log \
      -drc_report_iter_step 5 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  set nets {}
  # After DRT-1231 the same session's router kept 421 violations through
  # five attempts at the top. The stage starts again from the routed database
  # in a new session, with the nets of those pins redrawn from the start.
  if { $failed && $attempt == 1 } {
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} "$text\n$message"]
    set known $no_access_before
    set new {}
    foreach {match pin} $pins {
      if { [lsearch -exact $known $pin] < 0 } {
        lappend new $pin
      }
    }
    if { [llength $new] && [llength $known] < 8 } {
      utl::warn FLW 81 "detailed route stopped on [join $new {, }] without an access point; the stage starts again with their nets redrawn"
      set log $level_dir/logs/eco_[expr { $round > 1 ? "round${round}_" : "" }][expr { [llength $known] + [llength $new] }].log
      set failed_again [catch {
        exec env ECO_NO_ACCESS=[join [list {*}$known {*}$new]] [info nameofexecutable] -no_init -no_splash -exit \
          -threads $::env(THREADS) [info script] > $log 2>@1
      } message]
      if { $failed_again } {
        utl::error FLW 82 "the repair stage run again failed, see $log: $message"
      }
      exit
    }
  }
  if { $failed } {
    set blocked {}
    foreach {match pin} [regexp -all -inline -line {Pin (\S+) does not have access point} "$text\n$message"] {
      if { [dict exists $no_access $pin] } {
        lappend blocked $pin
      }
      dict set no_access $pin 1
      set net [pin_net $pin]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        dict set nets [$net getName] $net
      }
    }
    # A pin that has no access again after its net was rerouted stops the
    # repair. The routed database then goes on as it is, and its misses are
    # left to sign-off and listed.
    if { [llength $blocked] } {
      utl::warn FLW 79 "detailed route stopped again on [join $blocked {, }] without an access point; the routed database is passed on without this repair"
      write_summary $before $before [list repair "not routed, no access point at [join $blocked {, }] in attempt $attempt"]
      file copy -force $level_dir/$from.odb $level_dir/9_eco.odb.tmp
      file rename -force $level_dir/9_eco.odb.tmp $level_dir/9_eco.odb
      exit
    }
  } elseif { [detailed_route_num_drvs] > 0 } {
    if { [catch { read_drc_nets $report_dir/eco_drc.rpt } names] } {
      utl::error FLW 78 $names
    }
    foreach name $names {
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if { $net != "NULL" && [$net getWire] != "NULL" } {
          dict set nets [$net getName] $net
          break
        }
      }
    }
    set message "[detailed_route_num_drvs] violations"
  } else {
    break
  }
  if { $attempt >= 5 || [dict size $nets] == 0 } {
    if { $failed } {
      utl::error FLW 76 "detailed route failed: $message"
    }
    break
  }
  utl::warn FLW 77 "detailed route left $message, destroying [dict size $nets] more wires"
  global_route -start_incremental
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  incr rerouted [dict size $nets]
}
set violations [detailed_route_num_drvs]
if { ![design_is_routed] } {
  utl::error FLW 40 "nets are left unrouted"
}
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $report_dir/eco_antennas.rpt
save_stage 9_eco

# timing after repair
extract_stage 9_eco
set after [timing_summary after]
dict set after violations $violations
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/eco_paths.rpt
set clock_changes {}
if { [info exists ::env(CLOCK_ECO_TRANSITION)] } {
  set slow_after [slow_clock_pins $::env(CLOCK_ECO_TRANSITION)]
  foreach item $slow_after {
    utl::warn FLW 90 "[get_full_name [lindex $item 0]] at [format %.1f [lindex $item 1]] ps after repair"
  }
  set clock_changes [list "clock repeaters" $repeater_names \
    "clock pins over $::env(CLOCK_ECO_TRANSITION) ps after" [llength $slow_after]]
}
write_summary $before $after [list {*}$clock_changes \
  "cells new, resized or moved" [dict size $changed_cells] "cells added" $added \
  "nets added" $new_nets "wires redrawn" $rerouted "router attempts" $attempt]

# next round
# Wires of nets that repair changed are estimated from placement, and a routed
# wire can come out longer: at the top one pin read 76.0 ps after the first
# round, where its estimate had it under the limit. Such pins are repaired
# again in a new session from this round's routed database, now with its own
# extracted parasitics, up to three rounds.
if { ([dict get $after data_slew] > 0 || [llength $repeaters]) && $violations == 0 && $round < 3 } {
  set next [expr { $round + 1 }]
  if { [llength $repeaters] } {
    utl::info FLW 91 "round $round inserted [llength $repeaters] clock repeaters; round $next repairs timing from this round's routed database"
  } else {
    utl::warn FLW 83 "[dict get $after data_slew] data pins over the transition limit after round $round (worst [dict get $after worst_slew]); round $next starts from this round's routed database"
  }
  file copy -force $level_dir/9_eco.odb $level_dir/9_eco_$round.odb
  foreach name {eco eco_before_electrical eco_after_electrical eco_paths} {
    file copy -force $report_dir/$name.rpt $report_dir/${name}_round$round.rpt
  }
  set log $level_dir/logs/eco_round$next.log
  if { [catch {
    exec env ECO_NO_ACCESS= ECO_ROUND=$next ECO_AFTER_CLOCK=[llength $repeaters] [info nameofexecutable] -no_init -no_splash -exit \
      -threads $::env(THREADS) [info script] > $log 2>@1
  } message] } {
    utl::error FLW 84 "round $next of the repair stage failed, see $log: $message"
  }
}
