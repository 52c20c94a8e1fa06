source $::env(FLOW_DIR)/common/setup.tcl
load_stage 6_place

# The views leave out the outside driver, which would otherwise be counted into
# every arc from an input (about 25 ps), and the derates, which the top applies
# to the partition itself.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell { args } {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
