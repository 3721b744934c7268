# 1.333 GHz speed grade (doc/plan.rst, Release 1.3)

# port buffers
# The crossing ports drive 155 um of M7 over the other row's slice. At 750 ps
# the port buffer of release 1.1 (BUFx4, RVT) took 71 ps into a south-row
# slice's ingress pin and 120 ps out of a north-row slice's egress pin on the
# grade's first placement; the LVT BUFx6f takes about half of that. The
# other ports keep release 1.1's buffer: with BUFx6f on every port, the short
# egress and mask paths became fast enough at FF to need 760 hold buffers
# (R15).
set crossing_port_buffer BUFx6f_ASAP7_75t_L
# The register port's inputs take it too: behind BUFx4 (43 ps at SS) they
# missed setup by 31 ps at the global routes, behind BUFx6f (20 ps) they met
# it by 13 ps at sign-off (R15).
set crossing_buffer_ports {reg_req reg_write reg_addr* reg_wdata*}

# power grid
# each slice at 750 ps: release 1.1's logic power scaled with the clock and
# eight SRAMs at 4.45 mW
set slice_power_mw 78.9

# clock tree
# The slices' registers are brought to the mean of the top's registers at FF,
# where the crossings' hold is judged, in place of 10 ps after it at SS. Set
# at SS, they stood -2 to +27 ps from the mean at FF, and the crossings took
# about 1,700 hold buffers on ingress (slices late) and 650 on egress (slices
# early), against the plan's 2,000 for the whole top, each up to 120 ps at SS
# on a path with 308 ps inside the block (R15).
set slice_clock_corner ff
set slice_clock_offset 0.0

# The timing ECO trims each slice's clock on the routed wires
# (slice_clock_eco.tcl), to 18 ps before the top's registers at SS and 5 ps
# before them at FF. The top's path to a slice's clock pin has more wire than
# its own registers' paths, so slices brought to the mean at FF stood 12 to
# 53 ps early at SS (R16). A slice 18 ps early at SS keeps 12 ps of the
# balance limit, and keeps the functional budget of its scan outputs, which
# lost 32 ps when a slice was trimmed to 8 ps before the mean at SS (R17).
set eco_slice_clocks 1
set eco_slice_targets {ss -18.0 ff -5.0}
set eco_slice_tolerance 10.0
# The slice's registers sit at 78% of the way from its earliest to its latest
# clock tree path when it stands alone, at both corners (R16). In place, 70%
# reproduced the flat clock balance of R16's routed top to within 6 ps at SS
# and FF on every lane, where the middle of the two paths read 17 to 27 ps
# early at SS and 8 to 17 ps at FF.
set slice_latency_weight {ss 0.7 tt 0.7 ff 0.7}
# one or two clock buffers at the pin's driver, about 25 to 100 ps at SS
set eco_slice_candidates {
    BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
    {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
# The flat timing's mean clock counts the slices' registers, which stand
# about 18 ps before the top's at SS once trimmed, so the register port's
# read data outputs, whose registers sit 40 ps late on the tree, missed
# their 458 ps budget there by 11.9 ps behind the RVT BUFx4 (86 ps at SS)
# and by 3.3 ps behind the LVT one (69 ps; R17). The timing ECO gives them
# the SLVT flavour, whose footprint and pins are the same, so that the
# routed wires stay. The scan outputs take it too: a chain from the east
# slices crosses the die to the west edge through seven stages, and flat
# timing read scan_out[14] at -6.1 ps of its 100 ps functional budget (R19).
# A setup repair there takes the wires off every net that it tries, and the
# new routes of untouched scan outputs were up to 50 ps later.
set eco_port_buffer_ports {reg_rdata* scan_out*}
set eco_port_buffer BUFx4_ASAP7_75t_SL

# the register port's input registers, one level up the tree (S-1)
set early_clock_sinks {u_register_port.request* u_register_port.write$* u_register_port.address* u_register_port.write_data*}
# A group buffer drives up to 22 registers: BUFx4 took 60 ps at SS there, and
# left them late enough at FF for a 89 ps hold buffer at SS (R15).
set early_clock_buffer BUFx12_ASAP7_75t_L

# timing repair
# Scan links lost up to 10 ps of hold from the global routes to sign-off on the
# grade's top (R15), against 10 ps of target.
set hold_target_scan 14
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

# The sign-off's drop solver takes each slice's whole current into the middle
# of every M6 pin of the slice, so the VSS drop at a slice's middle column was
# mostly the run along its pins to the two VSS straps 0.84 um away: 2.48%
# (R16, R18), where VDD, whose strap stands on that column, read 2.21%. A VSS
# strap on each free slot next to the column read 1.96 mV less in the same
# solver on R18's grid (about 0.28% of the supply).
set m7_slice_middle_nets {VSS}
