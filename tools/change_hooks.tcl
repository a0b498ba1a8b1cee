# The ECO revision's setup stage calls this procedure for the step in which the layout tool goes beyond OpenROAD's
# commands. With OpenROAD, it becomes repair_timing -setup on the extracted design, then detailed_route.

# repair_timing -setup on extracted wires, then detailed_route again, with the clock tree kept and no hold repair
proc repair_routed_setup {rounds setup_margin rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold -repair_args {-skip_last_gasp} \
        -extract_args [list -ext_model_file $rules]
}
