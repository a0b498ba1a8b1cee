# The stage is timed in OpenROAD, whose timer sign-off runs. The layout tool's timer counts an output budget from
# the early, derated clock arrival at its reference register, with a reconvergence credit, where sign-off takes the
# late arrival. At release 1.0 it read ln_data[120] at -4.9 ps at SS, which sign-off passes at +42.5 ps (Timing
# correlation of the post-route stages with sign-off, "Final report against sign-off at release 1.0").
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

# OpenROAD can't read the layout tool's database, so the stage is read from its DEF. Without STAGE_DEF the database
# is read, for a caller that still runs this script in the layout tool.
if {[info exists ::env(STAGE_DEF)]} {
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_IN)
}
source $::env(FLOW_DIR)/rc.tcl

# parasitics, then constraints
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The clock lines are written for the layout tool's timer. OpenROAD's has no instance property on a pin and names
# the corner of a latency report as a scene, so both calls are translated.
rename get_property get_timer_property
proc get_property {args} {
    if {[llength $args] == 2 && [lindex $args 1] eq "instance"} {
        return [[lindex $args 0] instance]
    }
    uplevel 1 [list get_timer_property {*}$args]
}
rename report_clock_latency report_timer_clock_latency
proc report_clock_latency {args} {
    uplevel 1 [list report_timer_clock_latency {*}[lmap word $args { expr {$word eq "-corner" ? "-scenes" : $word} }]]
}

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
