set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts [dict create cells 0 taps 0 macros 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
}
set report [open $::env(STAGE_REPORT) w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
dict for {key value} $counts { puts $report "$key $value" }
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
close $report
puts [exec cat $::env(STAGE_REPORT)]
