source /opt/signoff/sdc.tcl

set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# ingress, north edge
set ingress_in [get_ports {ingress_valid[*] ingress_data[*] ingress_side[*]}]
set_input_delay {*}$outside -max 417 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 375 [get_ports {ingress_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ingress_ready[*]}]

# egress and mask, south edge
set south_out [get_ports {egress_valid[*] egress_data[*] mask_valid mask_data[*] mask_tag[*]}]
set_output_delay {*}$outside -max 333 $south_out
set_output_delay {*}$outside -min 0 $south_out
set south_in [get_ports {egress_credit[*] mask_credit}]
set_input_delay {*}$outside -max 333 $south_in
set_input_delay {*}$outside -min 0 $south_in

# register port, west edge
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 458 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 458 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
