source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(STAGE)
read_constraints SIGNOFF_MODE $::env(REPORT_MODE)
estimate_parasitics -placement

set name $::env(STAGE)_$::env(REPORT_MODE)_$::env(VIEW_CORNER)
set summary [list \
  "mode $::env(REPORT_MODE), corner $::env(VIEW_CORNER), placement parasitics, ideal clocks" \
  "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps" \
  "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps" \
  "setup endpoints failing [sta::endpoint_violation_count max]"]

# static IR drop
# Each SRAM is charged 3 mW. The partition is fed over its M6 pins, as the top
# will feed it.
if { $level == "prb_channel" } {
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.003
  }
  report_power > $report_dir/${name}_power.rpt
  foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner $::env(VIEW_CORNER) -source_type FULL \
      -voltage_file $report_dir/${name}_ir_$net.csv
    set text [utl::teeStringEnd]
    if { ![regexp {Worstcase IR drop: *(\S+) V} $text -> drop]
         || ![regexp {Percentage drop *: *(\S+) %} $text -> percent] } {
      utl::error FLW 60 "no IR drop result for $net"
    }
    lappend summary [format "worst IR drop %s %.2f mV, %.2f %%" $net [expr { $drop * 1000 }] $percent]
  }
}

set file [open $report_dir/$name.rpt w]
puts $file [join $summary \n]
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/$name.rpt
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 \
  > $report_dir/${name}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
