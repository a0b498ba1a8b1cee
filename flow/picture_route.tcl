set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# port pins, too small to see at this scale, get 3 um marks inward from the die edge on M8, which no signal uses
set block [ord::get_db_block]
set mark_layer [[[ord::get_db] getTech] findLayer M8]
set die [$block getDieArea]
set depth 3000
set marks {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x0 <= [$die xMin]} {
                set x1 [expr {[$die xMin] + $depth}]
            } elseif {$x1 >= [$die xMax]} {
                set x0 [expr {[$die xMax] - $depth}]
            } elseif {$y1 >= [$die yMax]} {
                set y0 [expr {[$die yMax] - $depth}]
            } else {
                set y1 [expr {[$die yMin] + $depth}]
            }
            lappend marks [list $bpin $x0 $y0 $x1 $y1]
        }
    }
}
foreach mark $marks {
    lassign $mark bpin x0 y0 x1 y1
    odb::dbBox_create $bpin $mark_layer $x0 $y0 $x1 $y1
}

# cell density in 4 um bins under the macros and the port marks, routing and supplies left out
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8 M9 V9} {
    lappend hidden -display_option [list Layers/$layer false]
}
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -resolution 0.8 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal true} -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Placement Density} true} \
    {*}$hidden $::env(PICTURE)
