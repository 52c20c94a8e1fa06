source [file join [file dirname [file normalize [info script]]] timing_case.sdc]

set_load 1 [get_ports no_such_port]
