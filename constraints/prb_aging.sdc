# written by scripts/aging_derates.py from the kit's Liberty files, so rerun it rather than edit this file
set_max_transition 75 [current_design]
set_max_transition -clock_path 45 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set aged [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}}]
if {$aged} {
  set_timing_derate -late -data -cell_delay 1.11
  set_timing_derate -late -clock -cell_delay 1.09
}

set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.9 $typical_only
  set_timing_derate -late -cell_delay 1.1 $typical_only
  if {$aged} {
    set_timing_derate -late -data -cell_delay 1.16 $typical_only
    set_timing_derate -late -clock -cell_delay 1.14 $typical_only
  }
}
