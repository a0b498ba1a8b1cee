# Timing of a routed database on OpenROAD's extraction (flow/extract.tcl), read as sign-off reads it: the parasitics
# first, one file for each corner, then the constraints, whose port budgets choose their reference register on these
# wires. The layout tool's own extraction put 10 to 13% more capacitance on a net, which read hold at FF up to 22 ps
# better and setup at SS up to 39 ps worse than sign-off (runs/correlation.rst).
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the stage's own lines follow the timing
set kept {}
if {[file exists $::env(STAGE_REPORT)]} {
    set file [open $::env(STAGE_REPORT)]
    set kept [split [string trimright [read $file]] \n]
    close $file
}
source $::env(FLOW_DIR)/report_clock.tcl
set report [open $::env(STAGE_REPORT) a]
foreach line $kept {
    puts $report $line
}
close $report
