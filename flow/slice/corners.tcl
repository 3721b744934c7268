# The SRAM has one typical view, and a library can be read only once, so each
# corner reads a run-time copy under a name of its own.
define_corners {*}$corners
file mkdir $out/libs
foreach corner $corners {
    foreach file [dict get $corner_libs $corner] {
        if {[file tail $file] eq "$sram_master.lib"} {
            set source [open $file]
            set text [read $source]
            close $source
            set file $out/libs/${sram_master}_$corner.lib
            set copy [open $file w]
            puts -nonewline $copy [regsub "library\\s*\\(\\s*$sram_master\\s*\\)" $text "library (${sram_master}_$corner)"]
            close $copy
        }
        read_liberty -corner $corner $file
    }
}
