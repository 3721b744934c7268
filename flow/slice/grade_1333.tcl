# 1.333 GHz speed grade (doc/plan.rst, Release 1.3)

# clock tree
# The registers that take the ingress, valid and credit pins, and the clock
# gate of the ingress registers, one level up the tree: at the mean arrival
# the pins' zero minimum delay took 113 ps of hold buffers at SS on the
# ingress path of the grade's first tree (S-3).
set early_clock_sinks {u_ingress.u_input_gate.u_icg u_ingress.input_valid_q* u_egress.credit_q*}
# Two levels: one level up, the ingress registers were still clocked only
# 2 ps ahead of the mean at FF, and took three hold buffers, 93 ps at SS, on a
# path of 185 ps (R15).
set early_clock_levels 2

# floorplan
# The grade keeps release 1.1's side and pin table. Synthesized at 750 ps it
# places at 52.2%, and the repair adds almost nothing to that (52.2% in the
# final layout, R15), so the placed check allows the target's tolerance.
set placed_utilization_limit [expr {$target_utilization + $utilization_tolerance}]
