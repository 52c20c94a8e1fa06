create_clock -name clk -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [file normalize [info script]]] ../../constraints/prb_aging.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 1 [all_outputs]

set_input_delay -clock clk 200 [get_ports in]
set_output_delay -clock clk 200 [get_ports out]
