set clock_period 833
set here [file dirname [info script]]

# Timing views of the top. The chip drives the ports with its own cells and
# derates the arcs itself, so neither the driving cell nor the derates enter
# the views.
source [file join $here clocks.sdc]
set_case_analysis 0 [get_ports scan_en]
source [file join $here ports.sdc]
source [file join $here reset.sdc]

# scan ports, at their functional budget
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
