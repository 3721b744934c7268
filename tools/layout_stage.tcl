# Runs one stage of the layout under --no-guess, which stops at a constraint
# that matches nothing. The stage's own checks decide the rest, so none of the
# router's end-of-run checks are asked for. The technology LEF gives M5 and Pad
# density limits that the detailed router has no step for (DRT-9890); the
# kit's deck checks no density, so that message may pass.
check_run -allow DRT-9890 {}
source $::env(LAYOUT_STAGE)
