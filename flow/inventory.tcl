source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# scan twins, for the area after the swap
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} { return SDFHx${drive}_ASAP7_75t_$vt }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} { return SDFLx${drive}_ASAP7_75t_$vt }
    return ""
}

set cell_area 0.0
set scan_area 0.0
set cell_count 0
set macros {}
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
            [string map {\\ \\\\} [$inst getName]] [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set scan_area [expr {$scan_area + double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu - $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}

set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set site ""
foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set out [open $::env(INVENTORY) w]
puts $out "{"
puts $out [format {  "cell_count": %d, "cell_area": %.3f, "scan_area": %.3f,} $cell_count $cell_area $scan_area]
puts $out [format {  "vt_count": {"R": %d, "L": %d, "SL": %d},} [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL]]
puts $out [format {  "tap_width": %.4f, "site_width": %.4f, "row_height": %.4f,} \
    [expr {double([$tap getWidth]) / $dbu}] [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
set ports [lmap bterm [$block getBTerms] { format {"%s"} [string map {\\ \\\\} [$bterm getName]] }]
puts $out "  \"ports\": \[[join $ports {, }]\]"
puts $out "}"
close $out
