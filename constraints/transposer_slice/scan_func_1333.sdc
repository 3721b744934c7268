# scan ports
# The chains carry no data in this mode. Their budgets are the top's own
# functional scan delay (100 ps), its buffered route from the west edge (240
# ps on the grade's first tree) and 60 ps for the top's clock.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
