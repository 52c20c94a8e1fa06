source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 9_eco

# fill
# Plain fillers only: decap cells placed after routing can break the spacing
# to wires already drawn. Each threshold voltage has its own fillers, which the
# placer puts beside cells of that flavour.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_legal
check_supplies
save_stage 10_final

# hand-off views
# The DEF and the netlist are written before extraction, which drops the
# router's patches from the database.
write_def $level_dir/$level.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/$level.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/$level.spef

# timing with extracted parasitics
foreach corner $corners {
  read_spef -corner $corner $level_dir/$level.spef
}
read_constraints clock_tree_built 1
set_propagated_clock [all_clocks]
set file [open $report_dir/final.rpt w]
puts $file "flow constraints, extracted parasitics, propagated clocks"
puts $file "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $file "total negative hold slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
