set clock_period 750
set here [file dirname [info script]]

# Timing views of the top. The chip drives the ports with its own cells and
# derates the arcs itself, so neither the driving cell nor the derates enter
# the views.
source [file join $here clocks.sdc]
set_case_analysis 0 [get_ports scan_en]
source [file join $here ports.sdc]
source [file join $here reset.sdc]
source [file join $here scan_func_1333.sdc]
