set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# signal wires on M5 to M7 over the macros and cells, supplies left out, at 1 um a pixel
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} {*}$hidden $::env(PICTURE)
