source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the router's check again, over the fill
set markers [count_route_violations $::env(STAGE_REPORT).drc]

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_NETLIST)

set report [open $::env(STAGE_REPORT) w]
puts $report "router_violations $markers"
close $report

# a failed database is kept for inspection under another name, so that make does not take it for done
if {$markers > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "finish: $markers router violations after fill, see $::env(STAGE_REPORT).drc"
}
