# scan ports
# the chains carry no data in this mode; they get the west-edge budget of the
# descriptor group so that their flops and ports stay timed
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
