set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir
source $level_dir/flow_vars.tcl
set_thread_count $::env(THREADS)
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  unset -nocomplain ::env($name)
}

# libraries
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set corners $::env(CORNERS)
if { [info exists ::env(VIEW_CORNER)] } {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc load_stage { name } {
  global level_dir
  read_db $level_dir/$name.odb
  source $::env(SET_RC_TCL)
  # The platform's clock wire estimate is for M1-M2. Clock nets are routed on
  # the level's clock layers, so their lower layer gives the estimate: with M5
  # at the top, whose clock runs on M6-M7, the trunk's arrival was estimated
  # 45 ps later than routed while the delay-buffer branches kept theirs.
  set clock_layer M5
  if { [info exists ::env(CLOCK_LAYERS)] } {
    set clock_layer [lindex [split $::env(CLOCK_LAYERS) -] 0]
  }
  set_wire_rc -clock -layer $clock_layer
}

# Every warning raised while the constraints are read stops the stage, so that a
# constraint that matches nothing can never pass silently.
proc read_constraints { args } {
  foreach {name value} $args {
    set ::env($name) $value
    set ::$name $value
  }
  utl::teeStringBegin
  set failed [catch { source $::env(SDC_FILE) } message]
  set text [utl::teeStringEnd]
  if { $failed } {
    utl::error FLW 1 "reading $::env(SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $text]
  if { [llength $warnings] > 0 } {
    utl::error FLW 2 "[llength $warnings] warnings while reading $::env(SDC_FILE)"
  }
  foreach name [dict keys $args] {
    unset ::env($name) ::$name
  }
}

proc save_stage { name } {
  global level_dir
  write_db $level_dir/$name.odb.tmp
  file rename -force $level_dir/$name.odb.tmp $level_dir/$name.odb
}
