source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 4_scan
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
buffer_ports -inputs -outputs

# Routability mode is off where it did not lower the congestion estimate. At the
# top the partitions' abstracts block M1 to M6, so the estimate counts every tile
# above them as full.
set placement_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

source $::env(FLOW_DIR)/common/scan_stitch.tcl

check_supplies 0
check_macros
estimate_parasitics -placement
check_constrained

set file [open $report_dir/global_place.rpt w]
puts $file "flow constraints, placement parasitics, ideal clocks"
puts $file "instances [llength [$block getInsts]]"
puts $file "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_place_paths.rpt

save_stage 5_global_place
