source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 1_synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie cells
set tielo [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tielo library]]/TIELOx1_ASAP7_75t_L/L
set tiehi [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tiehi library]]/TIEHIx1_ASAP7_75t_L/H

# outline from the partition
# Two rows of four partitions about the spine. The west strip holds the bin
# ports and their first registers, the east head the packer and the result
# port, and the north strip the descriptor and register ports.
set partition [[ord::get_db] findMaster prb_channel]
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]
set margin 1.08
set west_strip 16.0
set east_head 40.0
set north_strip 16.0
set south_strip 6.0
set spine 30.0
set channel 12.0

set width_step 0.432
set height_step 0.54
set die_width [expr { 2 * $margin + $west_strip + 4 * $partition_width + 3 * $channel + $east_head }]
set die_height [expr { 2 * $margin + $south_strip + 2 * $partition_height + $spine + $north_strip }]
set die_width [expr { ceil($die_width / $width_step) * $width_step }]
set die_height [expr { ceil($die_height / $height_step) * $height_step }]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# The north row (channels 0 to 3) stands in R0 and the south row (channels 4
# to 7) in MX, so that every partition's port edge faces the spine.
set south_y [expr { $margin + $south_strip }]
set north_y [expr { $south_y + $partition_height + $spine }]
set spine_center [expr { $south_y + $partition_height + $spine / 2 }]
# Columns stand on the M5 track pitch, which both the partition width and the
# 12 um channel are whole multiples of, so that every channel keeps its width.
set track_pitch 0.048
set column_x {}
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { $margin + $west_strip + $column * ($partition_width + $channel) }]
  lappend column_x [expr { round($x / $track_pitch) * $track_pitch }]
}
set placed 0
for { set index 0 } { $index < 8 } { incr index } {
  set instances [get_cells -quiet -filter "ref_name == prb_channel" u_channel$index]
  if { [llength $instances] != 1 } {
    utl::error FLW 50 "partition u_channel$index not found"
  }
  set x [lindex $column_x [expr { $index % 4 }]]
  if { $index < 4 } {
    set y [expr { round($north_y / $height_step) * $height_step }]
    set orient R0
  } else {
    set y [expr { round($south_y / $height_step) * $height_step }]
    set orient MX
  }
  place_macro -macro_name u_channel$index -location [list $x $y] -orientation $orient
  incr placed
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# monitor keep-outs
# The partition keeps its north-east corner free of cells and signal wires for
# the process and aging monitor. M7 over it is blocked too. Mirrored, the corner
# lies at the south-east.
set keepout [expr { round(12.0 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "prb_channel" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set y1 [expr { [$box yMax] - $keepout }]
  } else {
    set y1 [$box yMin]
  }
  set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr { [$box xMax] - $keepout }] $y1 [$box xMax] [expr { $y1 + $keepout }]]
  $obstruction setExceptPGNetsObstruction
}

# rows and taps
# The supply straps stop 1.08 um from a partition. A row that reached into that
# margin had its rail beside the straps' ends, not under them, and drew its
# current along M1 (29% drop on VSS in the spine's edge rows), so rows keep
# 1.35 um away.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.35 -row_min_width 2.16

# ports
# Bins enter on the west edge and results leave on the east edge, both centred
# on the spine. Descriptor and register ports sit on the north edge around clk,
# which is at its middle.
set pin_pitch 0.384
proc place_edge { ports layer edge start step } {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $edge {
      west { place_pin -pin_name $port -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $layer -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $layer -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr { $position + $step }]
  }
}

set north_rows {}
set south_rows {}
for { set index 0 } { $index < 8 } { incr index } {
  set group [list bin_valid\[$index\] bin_first\[$index\] bin_last\[$index\]]
  for { set bit 0 } { $bit < 28 } { incr bit } {
    lappend group bin_data\[[expr { 28 * $index + $bit }]\]
  }
  lappend group bin_ready\[$index\]
  if { $index < 4 } {
    set north_rows [concat $north_rows [lreverse $group]]
  } else {
    set south_rows [concat $south_rows $group]
  }
}
place_edge [lreverse $north_rows] M4 west [expr { $spine_center + $pin_pitch }] $pin_pitch
place_edge [lreverse $south_rows] M4 west [expr { $spine_center - $pin_pitch }] -$pin_pitch

set result_ports {res_valid res_ready}
for { set bit 0 } { $bit < 256 } { incr bit } {
  lappend result_ports res_data\[$bit\]
}
set half [expr { [llength $result_ports] / 2 }]
place_edge [lrange $result_ports 0 [expr { $half - 1 }]] M4 east $spine_center $pin_pitch
place_edge [lreverse [lrange $result_ports $half end]] M4 east [expr { $spine_center - $pin_pitch }] -$pin_pitch

set north_center [expr { $die_width / 2 }]
set west_group {desc_valid desc_ready}
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend west_group desc_data\[$bit\]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  lappend west_group desc_space\[$bit\]
}
lappend west_group rst_n
set east_group {reg_clk reg_rst_n reg_req reg_wr reg_ack}
for { set bit 0 } { $bit < 12 } { incr bit } {
  lappend east_group reg_addr\[$bit\]
}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend east_group reg_wdata\[$bit\] reg_rdata\[$bit\]
}
place_edge clk M5 north $north_center 0
place_edge [lreverse $west_group] M5 north [expr { $north_center - $pin_pitch }] -$pin_pitch
place_edge $east_group M5 north [expr { $north_center + $pin_pitch }] $pin_pitch

# scan ports
# A partition's scan wires leave its port edge at the spine and run down a
# corridor that can hold repeaters: the west strip for column 0, the channels
# west of columns 1 and 2, and the east head for column 3. Ports below a
# partition would draw the wires over it, where no repeater can stand. The
# top's own chains take the third channel and the rest of the corridors, and
# chain 103 (reg_clk) and scan_en the central channel. Ports alternate between
# M5 and M3, so that a corridor's ports fit across its width. M7 carries
# supply straps.
set channel_x [lmap column {1 2 3} { expr { [lindex $column_x $column] - $channel / 2 } }]
set corridors [list \
  [expr { $margin + $west_strip / 2 }] {0} {96} \
  [lindex $channel_x 0] {1} {97 98} \
  [lindex $channel_x 1] {2} {99 103} \
  [lindex $channel_x 2] {} {100 101} \
  [expr { $die_width - $margin - $east_head / 2 }] {3} {102}]
set scan_layers {M5 M3}
set scan_step [expr { $pin_pitch / 2 }]
foreach {x columns chains} $corridors {
  set ports {}
  foreach column $columns {
    foreach index [list $column [expr { $column + 4 }]] {
      for { set chain 0 } { $chain < 12 } { incr chain } {
        set bit [expr { 12 * $index + $chain }]
        lappend ports scan_in\[$bit\] scan_out\[$bit\]
      }
    }
  }
  foreach chain $chains {
    lappend ports scan_in\[$chain\] scan_out\[$chain\]
  }
  if { [lsearch $chains 103] >= 0 } {
    lappend ports scan_en
  }
  set position [expr { $x - ([llength $ports] - 1) * $scan_step / 2 }]
  set count 0
  foreach port $ports {
    set layer [lindex $scan_layers [expr { $count % 2 }]]
    place_pin -pin_name $port -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set position [expr { $position + $scan_step }]
    incr count
  }
}

foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 51 "port [$bterm getName] was not placed"
  }
}

check_macros

set file [open $report_dir/floorplan.rpt w]
puts $file [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
set north_box [[$block findInst u_channel0] getBBox]
set south_box [[$block findInst u_channel4] getBBox]
set east_box [[$block findInst u_channel1] getBBox]
puts $file [format "spine %.3f um, channels %.3f um, west strip %.3f um, east head %.3f um" \
  [expr { ([$north_box yMin] - [$south_box yMax]) / double($dbu) }] \
  [expr { ([$east_box xMin] - [$north_box xMax]) / double($dbu) }] \
  [expr { [$north_box xMin] / double($dbu) - $margin }] \
  [expr { $die_width - $margin - [[[$block findInst u_channel3] getBBox] xMax] / double($dbu) }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  }
}
close $file

save_stage 2_floorplan
