set clock_period 750
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join $here driving.sdc]
source [file join $here derates.sdc]
source [file join $here ports_1333.sdc]

source [file join $here scan_func_1333.sdc]
