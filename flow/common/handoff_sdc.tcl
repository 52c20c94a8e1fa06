source $::env(FLOW_DIR)/common/setup.tcl
load_stage 10_final
read_spef $level_dir/$level.spef

# The written file has the port budgets' reference pins resolved, so that it
# reads without the project's scripts.
set mode $::env(HANDOFF_MODE)
read_constraints SIGNOFF_MODE $mode clock_tree_built 1
set_propagated_clock [all_clocks]
file mkdir $level_dir/handoff
write_sdc -digits 4 $level_dir/handoff/${level}_$mode.sdc
