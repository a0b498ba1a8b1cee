# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, straps and the top mesh, whose M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The VDD and VSS straps on M5 stand half a pitch apart. Each strap drops a via stack to every rail of its net,
# whose M3 and M4 pads take horizontal tracks in its column; side by side, the two stacks took up to a third of a
# routing cell's horizontal tracks in one column, and the global route overflowed along the columns at the mouth of
# the band east of bank 2 (202 cells in route-3, 27 with the straps apart, on the same netlist).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
# Each M6 strap lies under the M8 strap of its net, and each M7 strap under the M9 strap of its net. M6 is the only
# horizontal layer over the macro rows, and the stock 5.4 um pitch took 14% of its tracks there.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 12.0 -offset 3.656
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset 3.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 joins M8 through M7 straps at their crossings: a stack along the whole overlap of M6 and M8 left M7 shapes
# wider than the layer allows (M7.W.2). The default via arrays break the cut spacing above M6 (V6.S.1-2-3), so the
# cut pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
# At twice the core's density: at a 5.4 um pitch an 8.4 um regfile met two straps of each net, and its ground
# dropped 5.2% of the supply.
set regfiles [lsearch -all -inline $::env(MACROS) fakeregfile*]
set dense [concat $regfiles [lsearch -all -inline $::env(MACROS) fakeram7_128x64]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline -not -regexp $::env(MACROS) {fakeregfile|fakeram7_128x64}] \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Regfiles draw some 8 mW each on 234 um2, and their M5 straps carry it up to 9 um to the nearest M6 strap of their
# net. At a 2.7 um pitch these straps held most of the regfiles' drop (VSS 4.19%, VDD 3.35% in signoff-r3), so over
# regfiles they stand at 0.48 um, with the same width: a wider M5 strap would need V4 cuts as wide as itself.
# That left VSS at 3.26% in signoff-3: the M6 straps then carried the current up to 6 um to the core's M7 straps,
# 12 um apart. M7 straps at 2.688 um over the regfiles join their M6 straps to the M8 straps at once; on the
# floorplan with the macros' power alone (trial ir5) this halved the regfiles' estimated drop. The remap SRAM, the
# worst macro after that estimate, gets the same grid.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $dense -halo {1 1 1 1}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.12 -pitch 0.48 -offset 0.8
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen
