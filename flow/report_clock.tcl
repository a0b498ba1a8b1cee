set block [ord::get_db_block]
set report [open $::env(STAGE_REPORT) w]

# slack by corner
foreach corner {slow fast} {
    puts $report [format "setup_wns_ps_$corner %.1f" [sta::worst_slack -max -corner $corner]]
    puts $report [format "setup_tns_ps_$corner %.1f" [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold_wns_ps_$corner %.1f" [sta::worst_slack -min -corner $corner]]
    puts $report [format "hold_tns_ps_$corner %.1f" [sta::total_negative_slack -min -corner $corner]]
}

# clock arrival at registers and SRAMs
# Late arrivals are the slow corner's and early ones the fast corner's, because each is the worst over both.
foreach clock {clk hclk} {
    set latencies [dict create register {} sram {}]
    set earliest [dict create register inf sram inf]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[get_property [get_property $pin instance] ref_name] in $::env(MACROS) ? "sram" : "register"}]
        dict lappend latencies $kind [get_property $pin arrival_max_rise]
        dict set earliest $kind [expr {min([dict get $earliest $kind], [get_property $pin arrival_min_rise])}]
    }
    foreach kind {register sram} {
        set values [dict get $latencies $kind]
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "${clock}_${kind}_latency_ps pins %d min %.1f mean %.1f max %.1f earliest_fast %.1f" \
            [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [dict get $earliest $kind]]
    }
}

# tree, spare flops and scan enable
set clock_buffers 0
set spare_flops 0
set spare_flops_on_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock_* [$inst getName]]} { incr clock_buffers }
    if {[string match spare_*_sdfhx1_* [$inst getName]]} {
        incr spare_flops
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} { incr spare_flops_on_tree }
        }
    }
}
puts $report "clock_buffers $clock_buffers"
puts $report "spare_flops_on_tree $spare_flops_on_tree of $spare_flops"
set enable_drivers 0
set enable_loads 0
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} { incr loads }
    }
    if {$loads > 0} {
        incr enable_drivers
        incr enable_loads $loads
    }
}
puts $report "scan_enable_nets $enable_drivers for $enable_loads SE pins"

# size
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "placed_cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
close $report

foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner -digits 1 > $::env(STAGE_REPORT).skew_$corner
    report_clock_skew -hold -corner $corner -digits 1 >> $::env(STAGE_REPORT).skew_$corner
    report_clock_latency -corner $corner -digits 1 >> $::env(STAGE_REPORT).skew_$corner
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::env(STAGE_REPORT).setup_paths
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(STAGE_REPORT).hold_paths
puts [exec cat $::env(STAGE_REPORT)]
