# 1.333 GHz speed grade (doc/plan.rst, Release 1.3)

# port buffers
# The crossing ports drive 155 um of M7 over a slice. At 750 ps the port
# buffer of release 1.1 (BUFx4, RVT) took 71 ps into a south-row slice's
# ingress pin and 120 ps out of a north-row slice's egress pin on the grade's
# first placement; the LVT BUFx6f takes about half of that.
set port_buffer BUFx6f_ASAP7_75t_L

# power grid
# each slice at 750 ps: release 1.1's logic power scaled with the clock and
# eight SRAMs at 4.45 mW
set slice_power_mw 78.9

# clock tree
# the register port's input registers, one level up the tree (S-1)
set early_clock_sinks {u_register_port.request* u_register_port.write$* u_register_port.address* u_register_port.write_data*}

# timing repair
# the scan outputs' functional budget in func_1333.sdc (S-2)
set scan_output_budget 100

# M7 straps in the top's own rows every four pin slots, as over the slices
# (S-4). The worst drop lies in the top's rows at the die's south-west
# corner, 50 um from the nearest VSS bump, where M7 every ten slots left the
# rails long runs to a via stack: the grade's first placement estimated 2.72%
# there against the 2.4% that the share's margin allows. M8 and M9 cannot
# widen at a 5 um pitch (1.5 um straps already keep the 1 um that wide metal
# needs), and 2 um straps at 6.25 um gave 3.48%, with fewer feed points under
# each pad. Four slots gave 1.41%. The phase keeps every strap off the slices'
# edges.
set m7_strap_slots 4
set m7_strap_phase 0
