# Runs one stage of the layout under --no-guess, which stops at a constraint
# that matches nothing. The stage's own checks decide the rest, so none of the
# router's end-of-run checks are asked for.
check_run {}
source $::env(LAYOUT_STAGE)
