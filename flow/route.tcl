source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# detailed route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1

# The port budgets count from the register whose clock arrival lies nearest the mean (at_mean_arrival), chosen
# when the constraints are read, so they are read on extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $rules -for_timing
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# repair on extracted wires, which routes the changed nets again
# Hold is first repaired here, on the routed clocks, with the stage's delay cells free for it.
unset_dont_use [get_lib_cells [lmap entry $::env(HOLD_DELAY_CELLS) { lindex [split $entry :] 0 }]]
repair_routed $::env(ROUTED_REPAIR_ROUNDS) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules

# checks
set markers [count_route_violations $::env(STAGE_REPORT).drc]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $::env(STAGE_REPORT).antenna]

# Extraction drops the router's patches, so the database is written first.
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# timing is reported on OpenROAD's extraction of the written DEF (flow/report_extracted.tcl)
set report [open $::env(STAGE_REPORT) w]
puts $report "router_violations $markers"
puts $report "wiring_faults $faults"
puts $report "antenna_violations $antennas"
close $report
# a failed route is kept for inspection under another name, so that make does not take it for done
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "route: $markers router violations, $faults wiring faults, $antennas antenna violations"
}
