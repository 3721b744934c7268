# Hold on the outputs that the top's own registers drive, for the repair only.
#
# Sign-off reads these outputs against the register nearest the mean clock
# arrival on extracted wires, and flat timing against the mean of every
# register, the slices' included. Both differ from what the repair sees on
# its estimates: in run R10 reg_rdata[12] lost 13.6 ps from the global
# routes to sign-off, and flat timing read it 4.1 ps below the top alone.
# These outputs are therefore repaired to hold_target_data plus
# output_hold_extra, by a minimum output delay below zero that only the
# layout stages see; the constraints and sign-off keep theirs.
proc tighten_output_hold {ports extra} {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] [get_ports $ports]
}

# Setup on the scan outputs in functional mode, for the repair only. The
# chains leave each slice on its west edge and cross the die to the top's west
# edge, and flat timing read the farthest (lane 3, scan_out[15]) at -0.1 ps
# where the top alone read more than +18.8 ps (run R10). These outputs are
# repaired to their functional budget (func.sdc) plus scan_output_setup_extra.
proc tighten_output_setup {ports budget extra} {
    set_output_delay {*}[at_mean_arrival clk] -max [expr {$budget + $extra}] [get_ports $ports]
}
