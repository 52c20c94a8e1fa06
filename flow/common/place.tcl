source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/nets.tcl
load_stage 5_global_place
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# electrical repair
repair_design

# setup repair
# Only the slow corner can fail setup. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# legalization
# Port buffers are fixed once legal, so that later legalization leaves them at
# their pins.
detailed_placement
optimize_mirroring
foreach {inst bterm} [port_buffers] {
  $inst setPlacementStatus FIRM
}
check_legal
check_supplies
estimate_parasitics -placement
check_constrained

save_stage 6_place
