# The repairs buffer nets into and over hardened blocks against crosstalk,
# which no sign-off limit asks for. At the top's first global route that took
# 4,300 buffers on 3,833 nets into the slices and cost 60 ps on the crossings,
# so those cures are off.
set_signoff_parts -noise_cures 0
