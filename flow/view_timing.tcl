source $::env(FLOW_DIR)/view_corner.tcl
read_sdc $::env(VIEW_SDC)

set cell $::env(VIEW_CELL)
write_timing_model -library_name ${cell}_[string tolower $::env(VIEW_PROCESS)] -cell_name $cell $::env(VIEW_LIB)

# The same arcs on the block's own timing, for the integration notes. Each port gets a budget of 0 against the
# clock at its pin, so the setup arc is the period less the slack, the hold arc the negative hold slack, and the
# output arc the arrival at the port. The clock uncertainty is in the first two.
set report [open $::env(VIEW_REPORT) w]
foreach {port clock} $::env(VIEW_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set slack [get_property $path slack]
    puts $report [format "input %s setup_ps %.1f arrival_ps %.1f required_ps %.1f endpoint %s" $port \
        [expr {$period - $slack}] [get_property $path arrival] [get_property $path required] \
        [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
    puts $report [format "input %s hold_ps %.1f" $port [expr {-[get_property $path slack]}]]
}
foreach {port clock} $::env(VIEW_OUTPUTS) {
    set_output_delay 0 -clock $clock [get_ports $port]
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    puts $report [format "output %s clock_to_output_ps %.1f" $port [get_property $path arrival]]
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
    puts $report [format "output %s clock_to_output_min_ps %.1f" $port [get_property $path arrival]]
}
close $report
