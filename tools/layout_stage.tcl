# Runs one stage of the layout under --no-guess, which stops at a constraint
# that matches nothing. The stage's own checks decide the rest, so none of the
# router's end-of-run checks are asked for. The technology LEF gives M5 and Pad
# density limits that the detailed router has no step for (DRT-9890); the
# kit's deck checks no density, so that message may pass.
check_run -allow DRT-9890 {}

# A level may name a script of the router's own settings (LAYOUT_SETTINGS).
# The router keeps them in the database, so the script is sourced after each
# read_db.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    rename read_db read_db_plain
    proc read_db {args} {
        read_db_plain {*}$args
        source $::env(LAYOUT_SETTINGS)
    }
}

source $::env(LAYOUT_STAGE)
