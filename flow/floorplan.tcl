source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(GEOMETRY)

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# macros
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths
foreach box $mouth_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# bank channels, below the mouths
foreach box $channel_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# pins
foreach place $pin_places {
    lassign $place port layer x y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/report_floorplan.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
