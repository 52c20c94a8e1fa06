source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/clock_figures.tcl
source $::env(FLOW_DIR)/common/trunk.tcl
source $::env(FLOW_DIR)/common/nets.tcl
load_stage 7_cts
read_constraints clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)

# global route
pin_access
utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
set text [utl::teeStringEnd]
if { ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow] } {
  utl::error FLW 30 "no overflow total in the global router's report"
}

# repair with global route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
# A level can ask for setup margin here, for what the hold buffers and the
# incremental reroute after this repair take back.
set setup_margin 0
if { [info exists ::env(SETUP_MARGIN)] } {
  set setup_margin $::env(SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
# Setup repair removes buffers and hold buffers load the nets that they split.
# The transition repair that follows cost the partition 22 ps of setup, which
# a second setup round takes back.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
global_route -start_incremental
legalize_with_port_buffers
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_legal
check_supplies

# The kit's technology LEF has no antenna rules, so there is nothing to repair.
# The check still runs, so that a changed kit shows here.
check_antennas -report_file $report_dir/global_route_antennas.rpt

# clock trunk on its own layers
set clock_layers [split $::env(CLOCK_LAYERS) -]
set trunk_routed [trunk_guide_figures {*}$clock_layers]
if { [info exists ::env(CLOCK_TRUNK_GUIDES)] } {
  lift_trunk_guides {*}$clock_layers
}
if { [info exists ::env(CLOCK_TRUNK_WIDEN)] } {
  widen_trunk_guides {*}$clock_layers
}

estimate_parasitics -global_routing
check_constrained
set file [open $report_dir/global_route.rpt w]
puts $file "flow constraints, global route parasitics, propagated clocks"
puts $file "overflow $overflow"
puts $file "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $file "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
puts $file [join [clock_tree_figures 45] \n]
puts $file "as routed: $trunk_routed"
puts $file "for detailed route: [trunk_guide_figures {*}$clock_layers]"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt

save_stage 8_global_route
