source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flop swap
# Each DFFHQN takes the SDFH of the same drive and threshold voltage. Both have
# only QN, so the function is unchanged with SE low. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt] } {
    if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  if { $output != "NULL" } {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 30 "$swapped flops swapped to scan flops"
foreach line $kept {
  utl::info FLW 31 "not scanned: $line"
}

# clock gates
# Every ICG must take scan_en on its test enable, or shift stops at the gate.
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SE] getNet] != $scan_enable } {
      utl::error FLW 32 "clock gate [$inst getName] does not take scan_en on SE"
    }
    incr gates
  }
}
utl::info FLW 33 "$gates clock gates take scan_en"

check_supplies 0

set file [open $report_dir/scan_swap.rpt w]
puts $file "scan flops $swapped"
puts $file "clock gates $gates"
puts $file "flops not scanned [llength $kept]"
foreach line $kept {
  puts $file "  $line"
}
close $file

read_constraints
save_stage 4_scan
