source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 4_scan
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/common/nets.tcl

# port buffers
# The wire between a port and its buffer is kept from repair, so that no buffer
# is inserted on it and the port buffer is never removed. Otherwise the placer's
# timing repair can leave a port driven from far inside the core. The buffers
# themselves stay free, because the resizer stops (RSZ-3006) on a net that
# loads a dont_touch cell.
buffer_ports -inputs -outputs
keep_port_nets 1

# Routability mode is off where it did not lower the congestion estimate. At the
# top the partitions' abstracts block M1 to M6, so the estimate counts every tile
# above them as full.
set placement_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# The stitch may drive a scan_out port afresh, which odb refuses on a kept net.
keep_port_nets 0
source $::env(FLOW_DIR)/common/scan_stitch.tcl
keep_port_nets 1
place_port_buffers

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
