source /opt/signoff/sdc.tcl

# output load
# the top's route over a slice is 155 um of M7 at 0.147 fF/um (the platform's RC
# for M7) plus the 0.51 fF input of a BUFx4_ASAP7_75t_R, 23.3 fF in all
set_load 23.3 [all_outputs]

# The top's port buffer takes the slice's output after that route, and at
# 750 ps a slow edge there costs the top more than the slice's own driver
# gains (120 ps into the top's buffer at a 183 ps edge on the grade's first
# placement), so the slice drives its pins with a sharp edge.
set_max_transition 60 [all_outputs]

set outside [at_mean_arrival clk]

# Budgets of the 1.333 GHz grade: the top's port budget, the top's share of
# the crossing measured on the grade's first top placement, and 60 ps for the
# top's clock (doc/plan.rst, Release 1.3)

# ingress, north edge
set_input_delay {*}$outside -max 540 [get_ports {ingress_valid ingress_data[*] ingress_side[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_valid ingress_data[*] ingress_side[*]}]
set_output_delay {*}$outside -max 500 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# egress, south edge
set_output_delay {*}$outside -max 465 [get_ports {egress_valid egress_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid egress_data[*]}]
set_input_delay {*}$outside -max 460 [get_ports egress_credit]
set_input_delay {*}$outside -min 0 [get_ports egress_credit]

# descriptor and reset, west edge
set_input_delay {*}$outside -max 440 [get_ports {desc_valid desc_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*] rst_n}]
set_output_delay {*}$outside -max 160 [get_ports {desc_credit error}]
set_output_delay {*}$outside -min 0 [get_ports {desc_credit error}]
