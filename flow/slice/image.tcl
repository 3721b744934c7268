set platform $env(FLOW_HOME)/platforms/asap7
set out build/transposer_slice
set def [expr {[info exists env(IMAGE_DEF)] ? $env(IMAGE_DEF) : "$out/7_detail_place.def"}]
set png [expr {[info exists env(IMAGE_PNG)] ? $env(IMAGE_PNG) : "$out/reports/placed.png"}]

foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
        asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef] {
    read_lef $platform/lef/$file
}
read_def $def

# cells show only above about 7 pixels to the micron, so the picture is drawn
# large and scaled down afterwards
save_image -width 1100 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
