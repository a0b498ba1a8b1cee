# The layout stages call these procedures for the steps in which the layout tool goes beyond OpenROAD's
# commands. With OpenROAD, the bodies become the plain commands named in each comment.

# clock_tree_synthesis without -max_skew
# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {max_skew root_buffer buffers} {
    clock_tree_synthesis -max_skew $max_skew -root_buf $root_buffer -buf_list $buffers -apply_ndr none
}

# no equivalent, leave out
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# repair_timing on extracted wires, then detailed_route again
proc repair_routed {rounds setup_margin hold_margin rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# detailed_route -output_drc alone, which writes the same report
# The count is taken from the report, one entry for each marker, because the check returns none.
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set markers 0
    set listing [open $report]
    while {[gets $listing line] >= 0} {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $listing
    return $markers
}

# no equivalent, return 0
proc count_wiring_faults {} {
    return [check_wiring]
}
