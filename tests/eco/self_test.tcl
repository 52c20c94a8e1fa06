#!/usr/bin/env tclsh
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/eco_reports.tcl
set cases $root/tests/cases
set failed 0

proc expect { name script expected } {
  global failed
  set error [catch { uplevel 1 $script } result]
  if { $expected == "error" } {
    set passed $error
  } else {
    set passed [expr { !$error && $result == $expected }]
  }
  puts "[expr { $passed ? "pass" : "FAIL" }] $name: $result"
  if { !$passed } {
    incr failed
  }
}

expect "slew report read" { llength [read_slew_report $cases/eco_slew_good.rpt] } 16
expect "slew report with an unread line" { read_slew_report $cases/eco_slew_unread.rpt } error
expect "router count read" { read_router_violations $cases/eco_route_good.rpt } 0
expect "router report without a count" { read_router_violations $cases/eco_route_missing.rpt } error
expect "router violations read" { read_drc_nets $cases/eco_drc_shorts.rpt } {_01024_ net29188 net36535 net36573 net45439 net47606}
expect "router report without violations" { read_drc_nets $cases/eco_drc_empty.rpt } error
exit [expr { $failed > 0 }]
