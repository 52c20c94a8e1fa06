#!/bin/sh
# sta takes no arguments after its command file, so the shell passes them on in the environment \
exec env FLAT_TIMING_ARGS="$(printf '%s\n' "$@")" sta -no_init -no_splash -exit "$0"

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]

# aged clock tree limits and budgets, ps
set limits {insertion 600 skew 100 clock_transition 45}
set budgets {trunk 306 partition_insertion 294 partition_skew 60 pin_skew 27}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc ps {seconds} {
  return [expr {[sta::time_sta_ui $seconds]}]
}

# Runs body at global level with the tool's messages captured, so that an SDC
# or a netlist can't clobber the session's own variables. Any warning whose id
# is not in allowed fails, as does an error.
proc captured {what body {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $body} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^Warning(?: (\d+))?:} $line -> id] && $id ni $allowed} {
      fail "$what: $line"
    }
  }
  return [expr {!$failed}]
}

proc lap {step} {
  set now [clock milliseconds]
  lappend ::laps [format "%s %.0f s" $step [expr {($now - $::lap_start) / 1000.0}]]
  set ::lap_start $now
}

proc has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Every driver with a load must carry parasitics. Drivers without a load (dummy
# clock loads, unused input ports) have no net in the SPEF and are only counted.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set sections {}
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set sections $section $count
      continue
    }
    if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "parasitic annotation: no pin named $name"
      } elseif {[has_loads $pin]} {
        lappend missing "$name ($section)"
      } else {
        incr unloaded
      }
      continue
    }
    fail "parasitic annotation: unparsed line '$line'"
  }
  if {[dict size $sections] != 2} {
    fail "parasitic annotation: report incomplete"
  }
  if {[llength $missing]} {
    fail "[llength $missing] nets with loads are unannotated, first [lindex $missing 0]"
  }
  return [list [llength $missing] $unloaded [lrange $missing 0 19]]
}

# the clock edge that makes the register act, empty for clock gates
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# {clock ps}: the late latency of a transition at the pin, from its clock's source edge
proc late_latency {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      fail "clock $clock is ideal at [get_full_name $pin]"
      continue
    }
    set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [ps [expr {[$path arrival] - $source}]]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

proc spread {pairs} {
  set sorted [lsort -real -index 1 $pairs]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]
  return [list [lindex $late 1] [lindex $late 0] [lindex $early 1] [lindex $early 0] \
    [expr {[lindex $late 1] - [lindex $early 1]}]]
}

proc check_row {rows item measured bound kind where} {
  upvar $rows table
  set status pass
  if {$measured > $bound} {
    set status "over $kind"
    fail [format "%s %.1f ps, over the %s of %g ps (%s)" $item $measured $kind $bound $where]
  }
  lappend table [list $item [format %.1f $measured] "$bound $kind" $status $where]
}

proc measure_clock_tree {partitions file title} {
  set sinks {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set edge [active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} {
      continue
    }
    set latencies [late_latency $pin $edge]
    if {![dict size $latencies]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock latency} $latencies {
      dict lappend sinks $clock [list [get_full_name $pin] $latency]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]"
  }
  if {![dict size $sinks]} {
    fail "no register clock pin has a propagated clock arrival"
    return
  }

  set rows {}
  set details {}
  set flat [llength $partitions]
  dict for {clock pairs} $sinks {
    lassign [spread $pairs] latest latest_pin earliest earliest_pin skew
    lappend details "$clock: [llength $pairs] sinks, latest $latest_pin, earliest $earliest_pin"
    if {!$flat && $clock eq "clk"} {
      check_row rows "insertion inside the partition" $latest [dict get $::budgets partition_insertion] budget $latest_pin
      check_row rows "skew inside the partition" $skew [dict get $::budgets partition_skew] budget "$latest_pin to $earliest_pin"
      continue
    }
    check_row rows "insertion $clock" $latest [dict get $::limits insertion] limit $latest_pin
    check_row rows "skew $clock" $skew [dict get $::limits skew] limit "$latest_pin to $earliest_pin"
  }

  # Partition pins have no timing node in the flat netlist, so each is read at
  # the first cell input behind it.
  if {$flat && [dict exists $sinks clk]} {
    set pins {}
    foreach instance $partitions {
      set arrivals {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[get_property $load direction] eq "input"} {
          set latency [late_latency $load rise]
          if {[dict exists $latency clk]} {
            lappend arrivals [list [get_full_name $load] [dict get $latency clk]]
          }
        }
      }
      if {![llength $arrivals]} {
        fail "no clock arrival behind $instance/clk"
        continue
      }
      set pin_arrival [lindex [spread $arrivals] 2]
      lappend pins [list $instance $pin_arrival]
      set inside [lsearch -all -inline -glob -index 0 [dict get $sinks clk] $instance/*]
      if {![llength $inside]} {
        fail "no clk register inside $instance"
        continue
      }
      lassign [spread $inside] latest latest_pin earliest earliest_pin skew
      check_row rows "insertion inside $instance" [expr {$latest - $pin_arrival}] [dict get $::budgets partition_insertion] budget $latest_pin
      check_row rows "skew inside $instance" $skew [dict get $::budgets partition_skew] budget "$latest_pin to $earliest_pin"
    }
    if {[llength $pins]} {
      lassign [spread $pins] latest latest_pin earliest earliest_pin skew
      check_row rows "insertion to the partition pins" $latest [dict get $::budgets trunk] budget $latest_pin
      check_row rows "skew between partition pins" $skew [dict get $::budgets pin_skew] budget "$latest_pin to $earliest_pin"
    }
    set own {}
    foreach pair [dict get $sinks clk] {
      if {[lindex [split [lindex $pair 0] /] 0] ni $partitions} {
        lappend own $pair
      }
    }
    if {[llength $own]} {
      lassign [spread $own] latest latest_pin earliest earliest_pin skew
      lappend details [format "top's own clk registers: %d, latest %.1f ps at %s, earliest %.1f ps at %s" \
        [llength $own] $latest $latest_pin $earliest $earliest_pin]
    }
  }

  # clock-net transitions
  # Every pin of the clock network counts, the registers' and macros' clock
  # pins too. Flat, each partition instance and the top's own pins are judged
  # apart, and together.
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no transition at clock pin [get_full_name $pin]"
      continue
    }
    lappend slews [list [get_full_name $pin] $slew]
  }
  if {![llength $slews]} {
    fail "no clock pin has a transition"
  } else {
    set slews [lsort -real -decreasing -index 1 $slews]
    set limit [dict get $::limits clock_transition]
    if {$flat} {
      set levels [concat $partitions top]
      foreach level $levels {
        dict set worst $level {}
      }
      foreach pair $slews {
        set level [lindex [split [lindex $pair 0] /] 0]
        if {$level ni $partitions} {
          set level top
        }
        if {![llength [dict get $worst $level]]} {
          dict set worst $level $pair
        }
      }
      foreach level $levels {
        if {![llength [dict get $worst $level]]} {
          fail "no clock pin in $level"
          continue
        }
        lassign [dict get $worst $level] pin slew
        set item [expr {$level eq "top" ? "clock transition, top's own" : "clock transition inside $level"}]
        check_row rows $item $slew $limit limit $pin
      }
      check_row rows "clock transition, flat" [lindex $slews 0 1] $limit limit [lindex $slews 0 0]
    } else {
      check_row rows "clock transition" [lindex $slews 0 1] $limit limit [lindex $slews 0 0]
    }
  }

  set out [open $file w]
  puts $out "clock tree, $title, late arrivals"
  puts $out ""
  puts $out [format "%-36s %10s %14s %-12s %s" item ps bound status where]
  foreach row $rows {
    puts $out [format "%-36s %10s %14s %-12s %s" {*}$row]
  }
  puts $out ""
  puts $out [join $details \n]
  dict for {clock pairs} $sinks {
    set sorted [lsort -real -decreasing -index 1 $pairs]
    puts $out "\n$clock, latest sinks"
    foreach pair [lrange $sorted 0 9] {
      puts $out [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
    }
    puts $out "$clock, earliest sinks"
    foreach pair [lrange [lreverse $sorted] 0 9] {
      puts $out [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
    }
  }
  if {[llength $slews]} {
    set over 0
    foreach pair $slews {
      if {[lindex $pair 1] > $limit} {
        incr over
      }
    }
    puts $out [format "\nclock pins %d, over %g ps %d, worst transitions" [llength $slews] $limit $over]
    foreach pair [lrange $slews 0 9] {
      puts $out [format "  %8.1f  %s" [lindex $pair 1] [lindex $pair 0]]
    }
  }
  close $out
}

proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    fail "no [expr {$side eq "max" ? "setup" : "hold"}] check was timed"
    return {}
  }
  return [list [ps $worst] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

proc region_figures {partitions} {
  set regions {}
  foreach pin [sta::endpoints] {
    set region [lindex [split [get_full_name $pin] /] 0]
    if {$region ni $partitions} {
      set region top
    }
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || $slack > 1e20} {
        continue
      }
      if {![dict exists $regions $region $side]} {
        dict set regions $region $side [list $slack 0.0 0]
      }
      lassign [dict get $regions $region $side] worst total count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
      dict set regions $region $side [list [expr {min($worst, $slack)}] $total $count]
    }
  }
  return $regions
}

proc run_session {job} {
  dict with job {}
  set ::failures {}
  set ::laps {}
  set ::lap_start [clock milliseconds]
  set name ${mode}_$corner
  set result [dict create failures {}]
  set summary [list "$top, mode $mode, corner $corner"]

  # kit Liberty warnings about arcs the kit ships as they are
  suppress_msg 1212 1111 1140
  set body {}
  foreach library $libraries {
    lappend body [list read_liberty $library]
  }
  captured "reading the $corner libraries" [join $body \n]
  if {$partition_module ne "" && [llength [get_lib_cells -quiet */$partition_module]]} {
    fail "a library defines $partition_module, whose abstract must not stand in for its netlist"
  }
  lap libraries

  # netlists
  set body {}
  if {$partition_netlist ne ""} {
    lappend body [list read_verilog $partition_netlist]
  }
  lappend body [list read_verilog $netlist] [list link_design $top]
  if {![captured "linking $top" [join $body \n] 198]} {
    return [finish $out $name $result $summary]
  }
  lappend summary "netlist $netlist"

  # Physical cells such as taps have no Liberty view and no pins, and link as
  # empty black boxes. Any other cell without a view would hide its paths.
  set physical 0
  set views {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set reference [get_property $cell ref_name]
    if {![dict exists $views $reference]} {
      dict set views $reference [llength [get_lib_cells -quiet */$reference]]
    }
    if {[dict get $views $reference]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      fail "no timing model for [get_full_name $cell] ($reference)"
    } else {
      incr physical
    }
  }
  lappend summary "cells without pins or timing model (physical only): $physical"

  set partitions {}
  if {$partition_netlist ne ""} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $partition_module"] {
      lappend partitions [get_full_name $cell]
    }
    set partitions [lsort -dictionary $partitions]
    if {![llength $partitions]} {
      fail "no instance of $partition_module in $top"
    }
    lappend summary "partition netlist $partition_netlist, instances [join $partitions {, }]"
  }
  lap netlists

  # parasitics
  if {$no_parasitics} {
    fail "no parasitics were read, so these figures are not sign-off figures"
    lappend summary "parasitics none, NOT A SIGN-OFF FIGURE"
  } else {
    captured "reading $spef" [list read_spef $spef]
    foreach instance $partitions {
      captured "reading $partition_spef into $instance" [list read_spef -path $instance $partition_spef]
    }
    lappend summary "parasitics $spef[expr {[llength $partitions] ? ", $partition_spef in each partition" : ""}]"
  }
  lassign [check_annotation] unannotated unloaded missing
  lappend summary "unannotated drivers with loads $unannotated, without loads $unloaded"
  foreach item $missing {
    lappend summary "  unannotated $item"
  }
  lap parasitics

  # constraints
  # The SDC's mean clock arrival needs the flag once a tree is built, and it
  # propagates the clocks itself. Propagating a clock again would discard the
  # delays already computed and time the design a second time.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {![captured "reading $sdc in $mode" [list source $sdc]]} {
    return [finish $out $name $result $summary]
  }
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  lappend summary "constraints $sdc, clocks propagated"
  lap constraints

  # slack
  foreach {check side} {setup max hold min} {
    set figures [slack_figures $side]
    dict set result $check $figures
    if {![llength $figures]} {
      continue
    }
    lassign $figures worst total count
    lappend summary [format "%-5s worst slack %8.1f ps, total negative slack %10.1f ps, failing endpoints %d" $check $worst $total $count]
    if {$worst < 0} {
      fail [format "%s slack %.1f ps in %s at %s, %d failing endpoints" $check $worst $mode $corner $count]
    }
  }
  lap timing

  if {[llength $partitions]} {
    set regions [region_figures $partitions]
    lappend summary "" [format "%-14s %10s %10s %6s %10s %10s %6s" region "setup ps" "TNS" fails "hold ps" "TNS" fails]
    foreach region [concat top $partitions] {
      set line [format %-14s $region]
      foreach side {max min} {
        if {[dict exists $regions $region $side]} {
          append line [format " %10.1f %10.1f %6d" {*}[dict get $regions $region $side]]
        } else {
          append line [format " %10s %10s %6s" - - -]
        }
      }
      lappend summary $line
    }
    lap regions
  }

  set paths $out/${name}_paths.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $paths
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $paths
  lap reports

  if {$clock_tree} {
    measure_clock_tree $partitions $out/clock_tree.rpt "$top, mode $mode, corner $corner"
    lappend summary "clock tree in clock_tree.rpt"
    lap "clock tree"
  }
  lappend summary "run time: [join $::laps {, }]"
  return [finish $out $name $result $summary]
}

proc finish {out name result summary} {
  dict set result failures $::failures
  set file [open $out/$name.rpt w]
  puts $file [join $summary \n]
  if {[llength $::failures]} {
    puts $file "\nfailures"
    foreach failure $::failures {
      puts $file "  $failure"
    }
  }
  close $file
  set file [open $out/$name.result w]
  puts $file $result
  close $file
  return [expr {[llength $::failures] ? 1 : 0}]
}

proc run_flat_timing {arguments} {
  set options [dict create netlist "" spef "" partition_netlist "" partition_spef "" \
    partition_module prb_channel top "" sdc "" out "" modes {func func_aged shift shift_aged} \
    corners {slow fast} flow_vars $::project/build/prb_channel/flow_vars.tcl threads 2 no_parasitics 0]
  while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
      --no-parasitics {
        dict set options no_parasitics 1
      }
      --netlist - --spef - --partition-netlist - --partition-spef - --partition-module - --top - --sdc -
      --out - --flow-vars - --threads - --modes - --corners {
        if {![llength $arguments]} {
          error "$option needs a value"
        }
        set arguments [lassign $arguments value]
        dict set options [string map {- _} [string range $option 2 end]] $value
      }
      default {
        error "unknown option $option"
      }
    }
  }
  dict with options {}
  set modes [regexp -all -inline {[^\s,]+} $modes]
  set corners [regexp -all -inline {[^\s,]+} $corners]
  if {$out eq "" || $netlist eq ""} {
    error "--netlist and --out are required"
  }
  if {$top eq ""} {
    set top [file rootname [file tail $netlist]]
  }
  if {$sdc eq ""} {
    set sdc $::project/constraints/$top.sdc
  }
  file mkdir $out
  set ::failures {}

  # inputs
  set files [list $netlist $sdc $flow_vars]
  if {!$no_parasitics && $spef eq ""} {
    fail "no --spef given, so every net would be unannotated (--no-parasitics gives a dry run, which fails too)"
  } elseif {!$no_parasitics} {
    lappend files $spef
  }
  if {$partition_netlist ne "" || $partition_spef ne ""} {
    lappend files $partition_netlist
    if {!$no_parasitics} {
      lappend files $partition_spef
    }
  }
  foreach file $files {
    if {$file eq "" || ![file readable $file]} {
      fail "missing input file '$file'"
    }
  }
  foreach mode $modes {
    if {$mode ni {func func_aged shift shift_aged}} {
      fail "unknown mode $mode"
    }
  }
  if {![llength $::failures]} {
    source $flow_vars
    foreach corner $corners {
      set variable [string toupper $corner]_LIB_FILES
      if {![info exists ::env($variable)]} {
        fail "$flow_vars sets no $variable"
      }
    }
  }
  set ready [expr {![llength $::failures]}]
  set clock_tree [expr {"slow" in $corners && "func_aged" in $modes}]
  if {!$clock_tree} {
    fail "clock tree not measured, because it needs the slow corner in func_aged"
  }

  set runs {}
  if {$ready} {
    foreach corner $corners {
      foreach mode $modes {
        set job [dict create top $top netlist $netlist spef $spef partition_netlist $partition_netlist \
          partition_spef $partition_spef partition_module $partition_module sdc $sdc out $out \
          mode $mode corner $corner libraries $::env([string toupper $corner]_LIB_FILES) \
          no_parasitics $no_parasitics clock_tree [expr {$clock_tree && $corner eq "slow" && $mode eq "func_aged"}]]
        set name ${mode}_$corner
        file delete $out/$name.result
        set start [clock seconds]
        set ::env(FLAT_TIMING_JOB) $job
        set crashed [catch {exec sta -no_init -no_splash -threads $threads -exit $::script >& $out/$name.log}]
        unset ::env(FLAT_TIMING_JOB)
        set seconds [expr {[clock seconds] - $start}]
        if {![file exists $out/$name.result]} {
          fail "$name: the sta session ended without a result, see $out/$name.log"
          continue
        }
        set file [open $out/$name.result]
        set result [read $file]
        close $file
        foreach failure [dict get $result failures] {
          lappend ::failures "$name: $failure"
        }
        if {$crashed && ![llength [dict get $result failures]]} {
          fail "$name: the sta session failed, see $out/$name.log"
        }
        lappend runs [list $name $seconds $result]
        puts "$name [expr {[llength [dict get $result failures]] ? "failed" : "passed"}] in $seconds s"
      }
    }
  }

  set file [open $out/summary.rpt w]
  if {$partition_netlist ne ""} {
    puts $file "$top timed flat, with the netlist of $partition_module in every instance"
  } else {
    puts $file "$top timed alone"
  }
  if {$no_parasitics} {
    puts $file "no parasitics: NOT A SIGN-OFF FIGURE"
  }
  puts $file ""
  puts $file [format "%-18s %6s %10s %10s %6s %10s %10s %6s" run seconds "setup ps" TNS fails "hold ps" TNS fails]
  foreach run $runs {
    lassign $run name seconds result
    set line [format "%-18s %6d" $name $seconds]
    foreach check {setup hold} {
      if {[dict exists $result $check] && [llength [dict get $result $check]]} {
        append line [format " %10.1f %10.1f %6d" {*}[dict get $result $check]]
      } else {
        append line [format " %10s %10s %6s" - - -]
      }
    }
    puts $file $line
  }
  puts $file ""
  if {[llength $::failures]} {
    puts $file "FAIL, [llength $::failures] failures"
    foreach failure $::failures {
      puts $file "  $failure"
    }
  } else {
    puts $file PASS
  }
  close $file
  return $::failures
}

# self-test cases: arguments and the failure expected, empty for a pass
proc self_test {out} {
  set cases $::project/tests/cases
  set libraries $cases/timing_libraries.tcl
  set block [list --top timing_block --sdc $cases/timing_case.sdc --flow-vars $libraries --modes func_aged]
  set flat [list --top timing_top --sdc $cases/timing_case_top.sdc --flow-vars $libraries --modes func_aged \
    --partition-module timing_block --partition-netlist $cases/timing_block.v --partition-spef $cases/timing_block.spef]
  set tests [list \
    "partition clean" [list {*}$block --netlist $cases/timing_block.v --spef $cases/timing_block.spef] {} \
    "path too long" [list {*}$block --netlist $cases/timing_block_long_path.v --spef $cases/timing_block_long_path.spef] {setup slack -} \
    "hold too short" [list {*}$block --netlist $cases/timing_block_hold.v --spef $cases/timing_block_hold.spef] {hold slack -} \
    "late flop in the partition" [list {*}$block --netlist $cases/timing_block_skew.v --spef $cases/timing_block_skew.spef] {skew inside the partition} \
    "slow clock wire" [list {*}$block --netlist $cases/timing_block.v --spef $cases/timing_block_clock_wire.spef] {clock transition} \
    "net without parasitics" [list {*}$block --netlist $cases/timing_block.v --spef $cases/timing_block_unannotated.spef] {nets with loads are unannotated} \
    "SDC warning" [list --top timing_block --sdc $cases/timing_case_warning.sdc --flow-vars $libraries --modes func_aged \
      --netlist $cases/timing_block.v --spef $cases/timing_block.spef] {Warning} \
    "missing SPEF" [list {*}$block --netlist $cases/timing_block.v --spef $cases/timing_block_none.spef] {missing input file} \
    "dry run" [list {*}$block --netlist $cases/timing_block.v --no-parasitics] {not sign-off figures} \
    "flat clean" [list {*}$flat --netlist $cases/timing_top.v --spef $cases/timing_top.spef] {} \
    "partition without netlist" [list --top timing_top --sdc $cases/timing_case_top.sdc --flow-vars $libraries \
      --modes func_aged --netlist $cases/timing_top.v --spef $cases/timing_top.spef] {no timing model for u_block0} \
    "long clock trunk" [list {*}$flat --netlist $cases/timing_top_insertion.v --spef $cases/timing_top_insertion.spef] {insertion clk} \
    "late partition pin" [list {*}$flat --netlist $cases/timing_top_skew.v --spef $cases/timing_top_skew.spef] {skew between partition pins}]
  set wrong 0
  foreach {name arguments expected} $tests {
    set directory $out/[string map {" " _} $name]
    puts "== $name"
    set failures [run_flat_timing [list {*}$arguments --out $directory --threads 1]]
    if {$expected eq ""} {
      set right [expr {![llength $failures]}]
    } else {
      set right [expr {[llength [lsearch -all -inline -glob $failures "*$expected*"]] > 0}]
    }
    if {!$right} {
      incr wrong
      puts "self-test: '$name' expected [expr {$expected eq "" ? "a pass" : "'$expected'"}], got [llength $failures] failures"
    }
  }
  puts "self-test: [expr {[llength $tests] / 3 - $wrong}] of [expr {[llength $tests] / 3}] cases as expected"
  return $wrong
}

if {[info exists ::env(FLAT_TIMING_JOB)]} {
  exit [run_session $::env(FLAT_TIMING_JOB)]
}

if {![info exists ::env(FLAT_TIMING_ARGS)] || $::env(FLAT_TIMING_ARGS) eq ""} {
  puts stderr "usage: scripts/flat_timing.tcl --netlist FILE --spef FILE --out DIR \[options\], or --self-test --out DIR"
  exit 2
}
set arguments [split $::env(FLAT_TIMING_ARGS) \n]
unset ::env(FLAT_TIMING_ARGS)
if {[lindex $arguments 0] eq "--self-test"} {
  if {[llength $arguments] != 3 || [lindex $arguments 1] ne "--out"} {
    puts stderr "usage: scripts/flat_timing.tcl --self-test --out DIR"
    exit 2
  }
  exit [expr {[self_test [lindex $arguments 2]] ? 1 : 0}]
}
if {[catch {run_flat_timing $arguments} failures]} {
  puts stderr "flat_timing.tcl: $failures"
  exit 2
}
exit [expr {[llength $failures] ? 1 : 0}]
