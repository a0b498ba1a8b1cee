source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN)
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# trial global route of the placed cells, as they stand
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach setting $::env(ROUTING_ADJUSTMENT) {
    lassign [split $setting :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(STAGE_REPORT).congestion -verbose

estimate_parasitics -global_routing
set report [open $::env(STAGE_REPORT) w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(STAGE_REPORT).paths
