set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set process $::env(VIEW_PROCESS)

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# one corner only, so that no arc takes another corner's delays
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        set release [expr {$group in {AO OA SIMPLE} ? "211120" : "220122"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
# the SRAMs have a typical view only, which serves every corner
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

set_thread_count $::env(NUM_THREADS)
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
