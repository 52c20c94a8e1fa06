source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 1_synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if { [set site [$lib findSite asap7sc7p5t]] != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# tie cells
set tielo [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tielo library]]/TIELOx1_ASAP7_75t_L/L
set tiehi [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_name [get_property $tiehi library]]/TIEHIx1_ASAP7_75t_L/H

# core size from the cell area
# Flops are counted at the size of their scan twin, because the scan stage swaps
# them after the core is fixed.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt] } {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

# outline
# Fixed at RTL freeze from the routed partition: standard cells, taps, clock
# tree and hold buffers of 5,006.7 um2 and macros of 5,617.9 um2 fill 52% of
# this core at 1.6:1. The synthesized area alone would size the core about
# 8% too small, because the tree and hold repair come later.
set core_width 113.616
set core_height 181.440
set tap_distance 25.0
set tap_area [expr { 0.108 * $row_height }]
set taps [expr { ($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2) }]
set margin_x 0.864
set margin_y 1.08
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# sram columns
# Columns 0 and 1 (set A) face each other across channel L1, columns 2 and 3
# (set B) across channel L2. Column 3 stands 12 um lower to clear the keep-out.
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr { [$ram_master getWidth] / double($dbu) }]
set ram_height [expr { [$ram_master getHeight] / double($dbu) }]
set center [expr { ($core_lx + $core_ux) / 2 }]
set keepout 12.0
set columns [list \
  [list $core_lx MY 0 {a0 a1}] \
  [list [expr { $center - $ram_width }] R0 0 {a2 a3}] \
  [list $center MY 0 {b0 b1}] \
  [list [expr { $core_ux - $ram_width }] R0 $keepout {b2 b3}]]

foreach column $columns {
  lassign $column x orient drop banks
  set x [expr { $core_lx + floor(($x - $core_lx) / $site_width + 0.5) * $site_width }]
  set y [expr { $core_uy - $drop }]
  foreach bank $banks {
    set y [expr { $y - $ram_height }]
    set y [expr { $core_ly + floor(($y - $core_ly) / $row_height) * $row_height }]
    set rams [get_cells -quiet -filter "ref_name == fakeram_256x64" *u_sram_${bank}*]
    if { [llength $rams] != 1 } {
      utl::error FLW 20 "expected one SRAM for bank $bank, found [llength $rams]"
    }
    place_macro -macro_name [get_full_name $rams] -location [list $x $y] -orientation $orient
  }
}
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    incr placed
  }
}
if { $placed != 8 } {
  utl::error FLW 21 "the partition holds $placed macros, expected 8"
}

# keep-out for the process and aging monitor
set keepout_box [list [expr { $die_width - $keepout }] [expr { $die_height - $keepout }] $die_width $die_height]
lassign [lmap value $keepout_box { expr { round($value * $dbu) } }] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4 M5 M6} {
  set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2]
  $obstruction setExceptPGNetsObstruction
}

# rows
# Rows are cut back to the keep-out's west edge, then around the SRAMs. The
# macro halo of 1.08 um in x keeps cells off the pin side, so that the hold
# buffers on the SRAM inputs can stand at the channel's edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $kx1 && [$box yMax] > $ky1 } {
    if { [$box xMin] >= $kx1 } {
      odb::dbRow_destroy $row
    } else {
      set name [$row getName]
      set origin [$row getOrigin]
      set orient [$row getOrient]
      set sites [expr { ($kx1 - [$box xMin]) / [$site getWidth] }]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width 2.16

# ports on the south edge
# West to east: bin, descriptor and reset, clk at the middle, then scan,
# register and point. Pins sit on every eighth M5 track. The clk pin is on M6,
# the top's lower trunk layer, so that the top taps it without dropping to M5.
set pin_pitch 0.384
set track_offset 0.012
set track_pitch 0.048
set west_ports [list bin_valid bin_first bin_last]
for { set i 0 } { $i < 28 } { incr i } { lappend west_ports bin_data\[$i\] }
lappend west_ports bin_ready desc_valid
for { set i 0 } { $i < 64 } { incr i } { lappend west_ports desc_data\[$i\] }
lappend west_ports desc_ready desc_free rst_n
set east_ports [list scan_en]
for { set i 0 } { $i < 12 } { incr i } { lappend east_ports scan_in\[$i\] scan_out\[$i\] }
lappend east_ports cfg_sel cfg_wr
for { set i 0 } { $i < 8 } { incr i } { lappend east_ports cfg_addr\[$i\] }
for { set i 0 } { $i < 32 } { incr i } { lappend east_ports cfg_wdata\[$i\] }
for { set i 0 } { $i < 32 } { incr i } { lappend east_ports cfg_rdata\[$i\] }
lappend east_ports point_ready point_valid
for { set i 0 } { $i < 32 } { incr i } { lappend east_ports point_data\[$i\] }

set placed_ports {}
set clock_x [expr { $track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch }]
# place_pin takes a pin on a horizontal layer to the west or east edge, so the
# clk pin is drawn directly, centred on the middle M5 track. It covers the
# first two M6 tracks, because a pin across the tracks has no access point and
# the via down to M5 on the first track would reach past the die.
set clock_pin [odb::dbBPin_create [$block findBTerm clk]]
set clock_layer [[ord::get_db_tech] findLayer M6]
set clock_center [expr { round($clock_x * $dbu) }]
set half_length [expr { round(0.096 * $dbu) }]
set clock_top [expr { round(0.080 * $dbu) + [$clock_layer getWidth] / 2 }]
odb::dbBox_create $clock_pin $clock_layer [expr { $clock_center - $half_length }] 0 \
  [expr { $clock_center + $half_length }] $clock_top
$clock_pin setPlacementStatus FIRM
lappend placed_ports clk
set x $clock_x
foreach port [lreverse $west_ports] {
  set x [expr { $x - $pin_pitch }]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend placed_ports $port
}
set x $clock_x
foreach port $east_ports {
  set x [expr { $x + $pin_pitch }]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend placed_ports $port
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed_ports [$bterm getName]] < 0 } {
    utl::error FLW 22 "port [$bterm getName] has no place on the south edge"
  }
}
if { [llength $placed_ports] != [llength [$block getBTerms]] } {
  utl::error FLW 23 "[llength $placed_ports] pins placed for [llength [$block getBTerms]] ports"
}

check_macros

set file [open $report_dir/floorplan.rpt w]
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $file [format "cells %.1f um2 with %d flops at scan size, macros %.1f um2, taps about %.0f" \
  $cell_area $flops $macro_area $taps]
puts $file [format "utilization before the clock tree and repair %.1f %%" [expr { 100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height) }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  }
}
close $file

save_stage 2_floorplan
