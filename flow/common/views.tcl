source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(VIEWS_STAGE)
load_stage $stage

# Views from a stage before the routed one, for early runs of the level above,
# are estimates with placement parasitics, and with ideal clocks before the tree.
regexp {^(\d+)_} $stage -> stage_number
set clocked [expr { $stage_number >= 7 }]
set routed [expr { $stage == "10_final" }]
if { $routed } {
  read_spef $level_dir/$level.spef
}

# The views leave out the outside driver, which would otherwise be counted into
# every arc from an input (about 25 ps), and the derates, which the level above
# applies to this one itself.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell { args } {}
read_constraints clock_tree_built $clocked
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
unset_timing_derate
if { !$routed } {
  estimate_parasitics -placement
}
if { $clocked } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
