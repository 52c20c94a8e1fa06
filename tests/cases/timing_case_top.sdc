create_clock -name clk -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

source [file join [file dirname [file normalize [info script]]] ../../constraints/prb_aging.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 1 [all_outputs]

set_input_delay -clock clk 200 [get_ports in]
set_output_delay -clock clk 200 [get_ports out]

set_input_delay -clock reg_clk 200 [get_ports reg_in]
set_output_delay -clock reg_clk 200 [get_ports reg_out]
