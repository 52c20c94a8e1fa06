source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 8_global_route
read_constraints clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $level_dir/logs/maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
if { ![design_is_routed] } {
  utl::error FLW 40 "nets are left unrouted"
}
check_antennas -report_file $report_dir/route_antennas.rpt

set file [open $report_dir/route.rpt w]
puts $file "router violations $violations"
close $file

save_stage 9_route
