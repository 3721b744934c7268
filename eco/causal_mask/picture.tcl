source flow/top/settings.tcl

foreach file $lef_files { read_lef $file }
read_def $env(TOP_PICTURE_DEF)

# the south end of the west column, with the cells that the ECO added
# highlighted among the cells of release 1.1, wires hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
select -type Inst -name {eco_causal_*} -highlight 0
save_image -resolution 0.02 -area {0 0 16 36} $env(TOP_PICTURE)
