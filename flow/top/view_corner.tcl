source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output. The slices take their own view of the same corner.
set corner $env(VIEW_CORNER)
foreach file [dict get $corner_libs $corner] { read_liberty $file }
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set views $out/views
file mkdir $views

# the top's own wires; the slices' wires stay in their own SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
