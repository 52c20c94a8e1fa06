# synthesis takes the functional period from the first clk_period in this file
set clk_period 976.5625

set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func func_aged shift shift_aged}} {
  error "prb_top.sdc: unknown mode $mode"
}
set shift [string match shift* $mode]
if {$shift} {
  set clk_period 10000
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan enable
# Held at 0 in the functional modes and at 1 in the shift modes, so that each
# mode times only its own path into the scan flops. The flow leaves it free, so
# that repair sees the shift paths too and fixes their hold.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports scan_en]
}

# aging derates and transition limits
# The flow reads a copy of this file from its results folder, where the
# generated file is not, so fall back to the folder that SDC_FILE names.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/prb_aging.sdc] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/prb_aging.sdc

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

proc port_budget {outside ports budget} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# demodulator streams, west edge
port_budget $core_outside {bin_valid* bin_first* bin_last* bin_data* bin_ready*} [expr {$shift ? 5000 : 390}]

# result stream, east edge
port_budget $core_outside {res_valid res_data* res_ready} [expr {$shift ? 5000 : 440}]

# descriptor link, north edge
port_budget $core_outside {desc_valid desc_data* desc_ready desc_space*} [expr {$shift ? 5000 : 490}]

# register port, north edge, on reg_clk in every mode
port_budget $register_outside {reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*} 5000

# scan, south edge
# Chains 0 to 95 run through the partitions and 96 to 102 through the top's
# clk registers. Chain 103 holds the top's reg_clk registers, so its ports are
# timed on reg_clk.
set register_chain 103
set core_scan {}
for {set chain 0} {$chain < 104} {incr chain} {
  if {$chain != $register_chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
port_budget $core_outside $core_scan [expr {$shift ? 5000 : 190}]
port_budget $register_outside [list "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"] [expr {$shift ? 5000 : 190}]

# flow margins for the block timed flat
# The partition's timing view holds its inside paths without the derates, so
# the top alone reads the scan inputs into the partitions up to 36 ps better
# than the block timed flat at SS aged, where up to ten of the partition's hold
# buffers lie behind each pin. The flow times those inputs 30 ps later. The
# flat input reference, the register nearest the mean arrival of every flop,
# has its early arrival up to 21 ps before the top's own at SS aged, so the
# flow times the hold of the bin and descriptor inputs 30 ps earlier.
# res_ready is left out: its paths keep 43 ps of hold at FF, and the margin
# put a 36 ps hold buffer in front of its setup path into the packer.
if {$mode eq "flow"} {
  set partition_scan_in {}
  for {set chain 0} {$chain < 96} {incr chain} {
    lappend partition_scan_in "scan_in\[$chain\]"
  }
  set_input_delay {*}$core_outside -max [expr {190 + 30}] [get_ports $partition_scan_in]
  set_input_delay {*}$core_outside -min -30 [get_ports {bin_valid* bin_first* bin_last* bin_data* desc_valid desc_data*}]
}
if {$mode ne "flow"} {
  port_budget $core_outside {scan_en} [expr {$shift ? 5000 : 190}]
} else {
  # In the flow scan_en is free and reaches registers on both clocks. It is a
  # static test input, so bound it to the shift cycle less its 5 ns budget
  # rather than time it against either clock.
  set_max_delay -ignore_clock_latency 4970 -from [get_ports scan_en]
  # a reference clock, so that the scan enable pins count as constrained endpoints
  set_input_delay -clock clk 0 [get_ports scan_en]
  # no hold check on a static test input
  set_false_path -hold -from [get_ports scan_en]
}

# asynchronous resets
# rst_n and reg_rst_n reach only the asynchronous clears in u_reset: those of
# the synchronizers, whose second stage removes metastability, and, for rst_n,
# those of the core reset tree, whose inputs are still low when rst_n rises.
# Bound the assertion to one functional clk period so that every clear lands
# within a cycle of the fastest clock.
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports {rst_n reg_rst_n}]
# release is synchronized, so hold and removal against the clocks do not apply
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register handshake crossing
# The four-phase request and acknowledge each enter a two-flop synchronizer, so
# the first stage is bounded to one clk period and its hold is not checked.
set request_sync [get_pins u_regs.u_request_sync.meta*/D]
set acknowledge_sync [get_pins u_regs.u_acknowledge_sync.meta*/D]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks reg_clk] -to $request_sync
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk] -to $acknowledge_sync
# metastable first stage, hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# metastable first stage, hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The access is held in reg_clk registers from the request's rise until the
# acknowledge returns, and the core samples it two clk edges or more after the
# synchronized request. Bound it to one clk period, so it settles a cycle early.
set held_access [get_cells {u_regs.held_wr* u_regs.held_addr* u_regs.held_wdata*}]
set core_access [get_pins {u_regs.access_wr*/D u_regs.access_addr*/D u_regs.access_wdata*/D}]
set_max_delay -ignore_clock_latency 976.5625 -from $held_access -to $core_access
# held data, qualified by the synchronized request
set_false_path -hold -from $held_access -to $core_access

# The read data is held in clk registers until the next access, and reg_clk
# samples it two reg_clk edges or more after the synchronized acknowledge.
set held_read [get_cells u_regs.hold_rdata*]
set port_read [get_pins u_regs.port_rdata*/D]
set_max_delay -ignore_clock_latency 976.5625 -from $held_read -to $port_read
# held data, qualified by the synchronized acknowledge
set_false_path -hold -from $held_read -to $port_read
