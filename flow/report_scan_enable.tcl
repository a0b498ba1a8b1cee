set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# setup at SS, hold at FF
define_corners slow fast

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(SYNTH_VT) {
        foreach group {AO INVBUF OA SIMPLE} {
            set release [expr {$group in {AO OA SIMPLE} ? "211120" : "220122"}]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
read_def $::env(STAGE_DEF)
source $::env(FLOW_DIR)/rc.tcl

# parasitics, then the shift constraints, in which scan_en is timed
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# Each path is counted from its own start at the port, so the figures are the buffer tree's alone, without the
# input delay and the clock latency of its reference register.
proc insertion {corner delay} {
    set found {}
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scene $corner \
        -group_path_count 1000000 -endpoint_path_count 4]
    foreach end $ends {
        set pin [$end pin]
        set start [[$end path] start_path]
        set through [lrange [[$end path] pins] 1 end-1]
        foreach stage_pin $through {
            set ::tree_cells([get_full_name [$stage_pin instance]]) 1
        }
        lappend ::tree_stages [expr {[llength $through] / 2}]
        set time [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
        set name [get_full_name $pin]
        if {![dict exists $found $name]} {
            set cell [get_property [$pin instance] ref_name]
            set kind [expr {[string match ICG* $cell] ? "gates" : "flops"}]
            dict set found $name [list [get_name [$end target_clk]] $kind $time]
        } elseif {($delay eq "max") == ($time > [lindex [dict get $found $name] 2])} {
            dict set found $name [lreplace [dict get $found $name] 2 2 $time]
        }
    }
    return $found
}

# earliest and latest arrival by corner, then by clock and kind of pin
proc write_spread {report key pins} {
    set first [lindex [lsort -real -index 1 $pins] 0]
    set last [lindex [lsort -real -index 2 $pins] end]
    puts $report [format "%s pins %d earliest %.1f latest %.1f spread %.1f earliest_pin %s latest_pin %s" $key \
        [llength $pins] [lindex $first 1] [lindex $last 2] [expr {[lindex $last 2] - [lindex $first 1]}] \
        [lindex $first 0] [lindex $last 0]]
}

set report [open $::env(STAGE_REPORT) w]
puts $report "scan_enable_se_pins [llength [get_pins -hierarchical */SE]]"
set tree_stages {}
foreach corner {slow fast} {
    set early [insertion $corner min]
    set late [insertion $corner max]
    set all {}
    set groups {}
    dict for {name entry} $late {
        lassign $entry clock kind time
        set pin [list $name [lindex [dict get $early $name] 2] $time]
        lappend all $pin
        dict lappend groups "${clock}_$kind" $pin
    }
    write_spread $report scan_enable_ps_$corner $all
    foreach group [lsort [dict keys $groups]] {
        write_spread $report scan_enable_${group}_ps_$corner [dict get $groups $group]
    }
}
puts $report [format "scan_enable_tree cells %d stages %d to %d" [array size tree_cells] \
    [tcl::mathfunc::min {*}$tree_stages] [tcl::mathfunc::max {*}$tree_stages]]
close $report
