# Parasitics of a routed database by OpenROAD's extraction, for the hold stage.
# The layout tool's own extraction put the long wires of the clock tree up to 12 ps faster per stage than OpenROAD's
# (route-8: 55.2 against 67.7 ps at clkbuf_2_2__f_clk at FF), and hold at FF that the flow had at +10.0 ps was
# -11.0 ps on OpenROAD's parasitics, as in sign-off run signoff-4.
# The database is read from its DEF, since the layout tool writes a newer database schema than OpenROAD reads.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# The technology LEF gives the cuts no resistance, so they get the platform's via resistances from its RC
# settings (in ohms; V9 as V8, since the platform names none).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one set of RC rules serves the slow and the fast corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
