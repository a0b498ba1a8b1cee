# A probe of the timing views, not a check: why an input's setup arc in a view differs from the block's own.
# The view's setup arcs were found to be timed with an output loaded to its max_capacitance, so here each input in
# PROBE_INPUTS gets its setup figure (the period less the slack, less the clock uncertainty; the worse of a rising
# and a falling input, then each of the two) with the output PROBE_OUTPUT at the port load of the functional
# constraints and at its max_capacitance (PROBE_MAXCAP, the total that the view states, less the pin's own
# capacitance PROBE_PIN_CAP), and both again with the arcs through the output net's loads disabled. One corner a
# session, as the views are written.
source $::env(FLOW_DIR)/view_corner.tcl
read_sdc $::env(VIEW_SDC)

set output [get_ports $::env(PROBE_OUTPUT)]
set uncertainty 30.0
proc setup_figure {port} {
    set period [get_property [get_clocks clk] period]
    set figures {}
    foreach edge {-rise_from -fall_from} {
        set path [lindex [find_timing_paths -path_delay max $edge [get_ports $port]] 0]
        if {$path eq ""} {
            return "none"
        }
        lappend figures [expr {$period - [get_property $path slack] - $::uncertainty}]
    }
    lassign $figures rise fall
    return [format "%.2f rise_ps %.2f fall_ps %.2f" [expr {max($rise, $fall)}] $rise $fall]
}
foreach port $::env(PROBE_INPUTS) {
    set_input_delay 0 -clock clk [get_ports $port]
}
set report [open $::env(PROBE_REPORT) w]
puts $report "corner $::env(VIEW_PROCESS) output $::env(PROBE_OUTPUT) port_load_ff $::env(PROBE_PORT_LOAD)\
 max_capacitance_ff $::env(PROBE_MAXCAP) pin_capacitance_ff $::env(PROBE_PIN_CAP)"
set at_max [expr {$::env(PROBE_MAXCAP) - $::env(PROBE_PIN_CAP)}]
set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
foreach {label load disable} [list port_load $::env(PROBE_PORT_LOAD) 0 max_capacitance $at_max 0 \
                                   port_load_arcs_off $::env(PROBE_PORT_LOAD) 1 max_capacitance_arcs_off $at_max 1] {
    if {$disable} {
        foreach pin $loads {
            set_disable_timing $pin
        }
    }
    set_load $load $output
    foreach port $::env(PROBE_INPUTS) {
        puts $report [format "%s %s setup_ps %s" $label $port [setup_figure $port]]
    }
}
puts $report "arcs_off_pins [llength $loads]: [join [lmap pin $loads {get_full_name $pin}] { }]"
close $report
