source [file join [file dirname [info script]] settings.tcl]

read_db $out/1_floorplan.odb

# The halo cuts the rows next to the SRAMs. The pin channels keep
# 18 - 2 x 1 = 16 um of row, enough for taps.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out/2_taps.odb
write_def $out/2_taps.def
