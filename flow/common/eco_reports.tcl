# Pins and transitions from the violators of report_check_types -max_slew. A
# line that fits none of the report's forms is an error, never skipped.
proc read_slew_report { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set misses {}
  foreach line [split $text \n] {
    if { [regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)$} $line -> pin slew] } {
      error "unread line in $file: $line"
    }
    lappend misses $pin $slew
  }
  return $misses
}

proc read_router_violations { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^router violations (\d+)$} $text -> count] } {
    error "no violation count in $file"
  }
  return $count
}

# Nets named in the router's violation report. A report that lists no
# violation, read when the router counts some, is an error.
proc read_drc_nets { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count 0
  set names {}
  foreach line [split $text \n] {
    if { [regexp {^violation type:} $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend names $name
        }
      }
    }
  }
  if { $count == 0 } {
    error "no violations in $file"
  }
  return [lsort -unique $names]
}
