source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
source $::env(CHANGE_HOOKS)
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# setup of the changed design on extracted wires
# The allocation hold's lookup reaches the head registers' clock gate and the chosen entry registers through base
# logic that the base had no reason to make fast, and the placement estimates of the change read that path 65 ps
# better than its routed wires. Setup is therefore repaired once routed, with hold and the clock tree left alone.
extract_parasitics -ext_model_file $rules -for_timing
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set setup_before [sta::worst_slack -max -corner slow]
repair_routed_setup $::env(CHANGE_SETUP_ROUNDS) $::env(CHANGE_SETUP_MARGIN) $rules

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $before [$inst getName]] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set markers [count_route_violations $::env(STAGE_REPORT).drc]
set faults [count_wiring_faults]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
set report [open $::env(STAGE_REPORT) w]
puts $report [format "setup_wns_ps_slow_before %.1f" $setup_before]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "router_violations $markers"
puts $report "wiring_faults $faults"
close $report
puts "change: setup repair on extracted wires added $added cells, resized $resized and moved $moved"
if {$markers > 0 || $faults > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "change: $markers router violations, $faults wiring faults"
}
