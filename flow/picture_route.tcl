set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# cell density in 4 um bins under the macros and the port pins, routing and supplies left out
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 V4 V5 V6 V7 M8 V8 M9 V9} {
    lappend hidden -display_option [list Layers/$layer false]
}
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -resolution 0.8 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Placement Density} true} \
    {*}$hidden $::env(PICTURE)
