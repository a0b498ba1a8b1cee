estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]

# timing
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::env(STAGE_REPORT).paths
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $::env(STAGE_REPORT).paths
check_setup -verbose > $::env(STAGE_REPORT).setup
report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -format end -digits 1 > $::env(STAGE_REPORT).failing
set failing 0
set listing [open $::env(STAGE_REPORT).failing]
while {[gets $listing line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} { incr failing }
}
close $listing
puts $report "failing_endpoints $failing"

# macros: inside the core, on the grid, R0 or MY, apart
set core [$block getCoreArea]
set illegal 0
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set fault ""
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { set fault "outside the core" }
    if {[$inst getOrient] ni {R0 MY}} { set fault "orientation [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { set fault "off the manufacturing grid" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { set fault "not fixed" }
    foreach other $boxes {
        lassign $other name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} { set fault "overlaps $name" }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$fault ne ""} {
        puts $report "illegal_macro [$inst getName] $fault"
        incr illegal
    }
}
puts $report "illegal_macros $illegal"

# supplies: every supply pin on a net, and each net a connected grid
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supply < 20} { puts $report "unconnected_supply [$inst getName] [[$iterm getMTerm] getName]" }
            incr open_supply
        }
    }
}
puts $report "unconnected_supply_pins $open_supply"
foreach net {VDD VSS} {
    puts $report "grid_$net [expr {[catch {check_power_grid -net $net -floorplanning -error_file $::env(STAGE_REPORT).$net} message] ? "fail" : "pass"}]"
}

# size
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "placed_cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $report
