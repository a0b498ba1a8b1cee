source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# layers and capacity
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach setting $::env(ROUTING_ADJUSTMENT) {
    lassign [split $setting :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}

# route
# Overflow does not stop the stage. It is reported and recorded, and detailed routing, which fails on any
# marker, decides whether the tracks suffice.
set congestion $::env(STAGE_REPORT).congestion
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations $::env(ROUTING_ROUNDS) -allow_congestion -verbose

# overflow
# The congestion report is written only where gcells exceed their adjusted capacity, and each entry is one gcell.
proc overflow_gcells {congestion} {
    set overflow 0
    if {[file exists $congestion]} {
        set listing [open $congestion]
        while {[gets $listing line] >= 0} {
            if {[string match "violation type:*" $line]} { incr overflow }
        }
        close $listing
    }
    return $overflow
}

set routed_overflow [overflow_gcells $congestion]
file copy -force $congestion $congestion.before_repair

# setup repair on the routed estimate
# Hold is left to extracted wires. On this estimate the capture clocks of the ends that setup repair held for hold
# came a median 37 ps later against their launch than once routed, and the repair added 5,083 hold buffers
# (runs/cell-census.rst), so hold is set aside while it runs.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_false_path -hold -from [all_clocks] -to [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_path_exceptions -hold -from [all_clocks] -to [all_clocks]
detailed_placement
file delete -force $congestion
# the repair's update gets as many rounds as the first route (50 by default)
global_route -end_incremental -congestion_iterations $::env(ROUTING_ROUNDS)
check_placement
set overflow [overflow_gcells $congestion]

# antennas
# The kit's technology LEF has no antenna rules, so the check is kept only to show that nothing is found.
if {[check_antennas -report_file $::env(STAGE_REPORT).antenna] > 0} {
    error "global_route: antenna violations on the global routes, see $::env(STAGE_REPORT).antenna"
}

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_clock.tcl
set report [open $::env(STAGE_REPORT) a]
puts $report "overflow_gcells_before_repair $routed_overflow"
puts $report "overflow_gcells $overflow"
close $report

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
