set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM

# slow corner, RVT first
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Flip-flops stay RVT and plain, so that each has a scan twin (DFFHQx4 has none).
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top wcb -include $::env(RTL_DIR) {*}$::env(RTL_FILES)
set_thread_count $::env(NUM_THREADS)

# the flow's constraints
set scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates stay as instantiated, also those whose enable is constant
set_dont_touch [get_cells *.u_icg]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/synth.v
