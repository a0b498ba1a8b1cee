# Worst slacks and clock arrivals of a routed database on OpenROAD's extraction (flow/extract.tcl), with the
# constraints read after the parasitics, as sign-off reads them.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set report [open $::env(STAGE_REPORT) a]
foreach corner {slow fast} {
    puts $report [format "extracted_setup_wns_ps_$corner %.1f" [sta::worst_slack -max -corner $corner]]
    puts $report [format "extracted_hold_wns_ps_$corner %.1f" [sta::worst_slack -min -corner $corner]]
}
close $report
