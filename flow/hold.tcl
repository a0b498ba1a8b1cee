source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl

# Timing on OpenROAD's extraction of this database (flow/extract.tcl), read as sign-off reads it: the parasitics
# first, then the constraints, whose port budgets choose their reference register on these wires.
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set report [open $::env(STAGE_REPORT) w]
puts $report [format "extracted_hold_wns_ps_fast_before %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "extracted_setup_wns_ps_slow_before %.1f" [sta::worst_slack -max -corner slow]]
close $report

# hold at FF
# Each register or SRAM input with less than HOLD_ECO_MARGIN of hold at FF gets delay cells from HOLD_DELAY_CELLS
# (cell, its delay at FF and at SS in ps, longest first): the longest for as long as the shortfall exceeds it, then
# the shortest that covers the rest. They go on its shortest path at the input pin nearest the end whose setup at SS
# keeps HOLD_ECO_SETUP_KEEP after their delay at SS: at the end itself where its setup allows, else where the short
# path runs apart from the long one (the east line registers, whose enable comes late from ln_ready, had 21 to 34 ps
# of setup at their data pins). An input without such a pin is left and reported.
set delay_cells [lmap entry $::env(HOLD_DELAY_CELLS) { split $entry : }]
unset_dont_use [get_lib_cells [lmap entry $delay_cells { lindex $entry 0 }]]

proc delay_cells {need} {
    global delay_cells
    set chosen {}
    lassign [lindex $delay_cells 0] longest fast slow
    while {$need > $fast} {
        lappend chosen [lindex $delay_cells 0]
        set need [expr {$need - $fast}]
    }
    if {$need > 0} {
        foreach entry [lreverse $delay_cells] {
            if {[lindex $entry 1] >= $need} {
                lappend chosen $entry
                break
            }
        }
    }
    return $chosen
}

proc setup_cost {cells} {
    return [tcl::mathop::+ 0 {*}[lmap entry $cells { lindex $entry 2 }]]
}

proc hold_pin {path need} {
    set points [get_property $path points]
    for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] >= $need} { return $pin }
    }
    return ""
}

# Rounds: an end fed by parallel short paths (the east line registers take one of eight entries) still misses
# through the others once one of them is delayed, so the timing is read again and they are taken in turn. New
# buffers count without wires until the stage's end.
set margin $::env(HOLD_ECO_MARGIN)
set buffers 0
set inputs 0
foreach round {1 2 3 4} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set delayed {}
    set left {}
    foreach path $paths {
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        if {[get_property $end is_port]} {
            lappend left [list [get_full_name $end] $slack port]
            continue
        }
        set need [expr {$margin - $slack}]
        set pin [hold_pin $path [expr {[setup_cost [delay_cells $need]] + $::env(HOLD_ECO_SETUP_KEEP)}]]
        if {$pin eq ""} {
            lappend left [list [get_full_name $end] $slack [get_property $end slack_max]]
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        lappend delayed [list [get_full_name $pin] $need $slack [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    }
    # a pin shared by the short paths of several ends is delayed once, by the most that they need
    set most {}
    foreach entry $delayed {
        lassign $entry name need slack location
        if {![dict exists $most $name] || [lindex [dict get $most $name] 0] < $need} {
            dict set most $name [list $need $slack $location]
        }
    }
    dict for {name entry} $most {
        lassign $entry need slack location
        foreach cell [delay_cells $need] {
            insert_buffer -buffer_cell [lindex $cell 0] -load_pins [list $name] -location $location \
                -buffer_name hold_eco_buffer -net_name hold_eco_net
            incr buffers
        }
    }
    incr inputs [dict size $most]
    puts "hold: round $round, [llength $paths] ends under the margin, [dict size $most] inputs delayed, [llength $left] left"
    if {![dict size $most]} break
}
foreach entry $left {
    lassign $entry name slack setup
    puts "hold: $name has $slack ps of hold at FF and $setup ps of setup at SS, left"
}
puts "hold: $inputs inputs get $buffers delay buffers, [llength $left] left"

if {$buffers} {
    global_route -start_incremental
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {![string match hold_eco_buffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1
    set_dont_touch [get_cells hold_eco_buffer*]
}

# checks
set markers [count_route_violations $::env(STAGE_REPORT).drc]
set faults [count_wiring_faults]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

set report [open $::env(STAGE_REPORT) a]
puts $report "hold_eco_inputs $inputs"
puts $report "hold_eco_buffers $buffers"
puts $report "hold_eco_left [llength $left]"
puts $report "router_violations $markers"
puts $report "wiring_faults $faults"
close $report
if {$markers > 0 || $faults > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "hold: $markers router violations, $faults wiring faults"
}
