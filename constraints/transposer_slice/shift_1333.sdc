set clock_period 10000
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source [file join $here driving.sdc]
source [file join $here derates.sdc]
source [file join $here ports_1333.sdc]

# scan ports, as at 1.2 GHz
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
