# scan ports
# The chains carry no data in this mode, and in it the chip's test controller
# beside the west edge holds scan_in from its own registers and leaves
# scan_out unread. The outside gets that controller's share: a register's
# clock-to-output and the wire to the edge, 100 ps each way.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
