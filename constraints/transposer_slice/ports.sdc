source /opt/signoff/sdc.tcl

# output load
# the top's route over a slice is 155 um of M7 at 0.147 fF/um (the platform's RC
# for M7) plus the 0.51 fF input of a BUFx4_ASAP7_75t_R, 23.3 fF in all
set_load 23.3 [all_outputs]

set outside [at_mean_arrival clk]

# ingress, north edge
set_input_delay {*}$outside -max 550 [get_ports {ingress_valid ingress_data[*] ingress_side[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_valid ingress_data[*] ingress_side[*]}]
set_output_delay {*}$outside -max 505 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# egress, south edge
set_output_delay {*}$outside -max 465 [get_ports {egress_valid egress_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid egress_data[*]}]
set_input_delay {*}$outside -max 465 [get_ports egress_credit]
set_input_delay {*}$outside -min 0 [get_ports egress_credit]

# descriptor and reset, west edge
set_input_delay {*}$outside -max 400 [get_ports {desc_valid desc_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*] rst_n}]
set_output_delay {*}$outside -max 400 [get_ports {desc_credit error}]
set_output_delay {*}$outside -min 0 [get_ports {desc_credit error}]
