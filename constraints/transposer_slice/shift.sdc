set clock_period 10000
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source [file join $here driving.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]

# scan ports
# the top brings every chain straight out to its west edge, up to 620 um away,
# so the outside gets 4,000 ps each way at 100 MHz
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
