set clock_period 750
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# the port budgets stand in picoseconds as at 1.2 GHz
source [file join $here driving.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
source [file join $here reset.sdc]

source [file join $here scan_func_1333.sdc]
