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

# The FF corner ships the RVT simple cells under two release dates, so every release is named.
foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(SYNTH_VT) {
        foreach group {AO INVBUF OA SIMPLE} {
            set release [expr {$group in {AO OA SIMPLE} ? "211120" : "220122"}]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    # the SRAMs have a typical view only, which serves both corners
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

set_dont_use $::env(PNR_DONT_USE)
set_thread_count $::env(NUM_THREADS)
