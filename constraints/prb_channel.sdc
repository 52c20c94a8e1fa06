# synthesis takes the functional period from the first clk_period in this file
set clk_period 976.5625

set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func func_aged shift shift_aged}} {
  error "prb_channel.sdc: unknown mode $mode"
}
set shift [string match shift* $mode]
if {$shift} {
  set clk_period 10000
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The top registers every partition port next to the partition's edge, so the
# outside takes 390 ps of each cycle in the functional modes and half the
# 10 ns period in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$shift ? 5000 : 390}]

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

# bin stream
port_budget $outside {bin_valid bin_first bin_last bin_data* bin_ready} $budget

# point stream
port_budget $outside {point_valid point_data* point_ready} $budget

# descriptor link
port_budget $outside {desc_valid desc_data* desc_ready desc_free} $budget

# register bus
port_budget $outside {cfg_sel cfg_wr cfg_addr* cfg_wdata* cfg_rdata*} $budget

# synchronous reset from the top's reset tree
port_budget $outside {rst_n} $budget

# scan
port_budget $outside {scan_in* scan_out*} $budget
if {$mode ne "flow"} {
  port_budget $outside {scan_en} $budget
} else {
  # In the flow scan_en is free and reaches every scan flop. It is a static
  # test input, so bound it to the shift cycle less its 5 ns budget rather than
  # time it against the functional cycle.
  set_max_delay -ignore_clock_latency 4970 -from [get_ports scan_en]
  # a reference clock, so that the scan enable pins count as constrained endpoints
  set_input_delay -clock clk 0 [get_ports scan_en]
  # no hold check on a static test input
  set_false_path -hold -from [get_ports scan_en]
}
