set clock_period 833
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join $here driving.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
source [file join $here reset.sdc]

# scan ports
# The chains carry no data in this mode. They get 200 ps outside the block,
# which leaves the route from the west edge to the farthest slice's scan pins
# inside the slice's own 400 ps budget.
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
