# The SRAM has one typical view, and a library can be read only once, so each
# corner reads a run-time copy under a name of its own. The derates name it.
set sram_master fakeram_256x64
define_corners {*}$corners
file mkdir $out/libs
foreach corner $corners {
    set source [open $platform/lib/NLDM/$sram_master.lib]
    set text [read $source]
    close $source
    set copy_file $out/libs/${sram_master}_$corner.lib
    set copy [open $copy_file w]
    puts -nonewline $copy [regsub "library\\s*\\(\\s*$sram_master\\s*\\)" $text "library (${sram_master}_$corner)"]
    close $copy
    foreach file [concat [dict get $corner_libs $corner] [list $copy_file]] { read_liberty -corner $corner $file }
}
