source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl

# The port budgets count from the register whose clock arrival lies nearest the mean (at_mean_arrival), which is
# chosen when the constraints are read: the wires are extracted first, so that it is chosen as sign-off chooses it.
# Read before extraction, the choice fell on a register clocked 6 ps early, and mq_ready met here by 1.5 ps while
# sign-off found it 12.1 ps short.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port buffers
# Every switching port must meet a buffer or an inverter, not logic. Repair buffered most of them for their
# wires, and the rest (inputs into nearby gates and registers, outputs from a gate) get a buffer beside the pin.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

set clock_ports {clk hclk}
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {![llength $cells]} continue
    set logic [lmap cell $cells { expr {[is_buffer $cell] ? [continue] : $cell} }]
    if {![llength $logic]} continue
    lappend buffered [$bterm getName]
}
set inputs [lmap name $buffered { expr {[[$block findBTerm $name] getIoType] eq "INPUT" ? $name : [continue]} }]
puts "eco: [llength $buffered] ports without a buffer of their own, [llength $inputs] of them inputs: $inputs"

# An input's buffer stands at its pin. An output's buffer stands beside the gate that drives it, so that the
# buffer, not the gate, drives the wire to the pin: at the pin, the wire of ahb_rdata[9] from its gate reached
# 0.339 ns of slew at the buffer's input (route-4, limit 0.32 ns).
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { return [list $x $y] }
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

global_route -start_incremental
foreach name $buffered {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        lassign [driver_location $net] x y
    }
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location $location \
        -buffer_name port_buffer -net_name port_net
}
detailed_placement
check_placement

# new and changed nets are routed again around the standing wires
foreach inst [$block getInsts] {
    if {![string match port_buffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1

# timing on extracted wires, with the port buffers kept
# A buffer behind an input adds some 20 ps, which the paths from mq_ready and ln_ready did not have in hand.
set_dont_touch [get_cells port_buffer*]
unset_dont_use [get_lib_cells [lmap entry $::env(HOLD_DELAY_CELLS) { lindex [split $entry :] 0 }]]
repair_routed 1 $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules

# weak drivers on late input paths
# Repair left an AOI21x1 driving 18 fF of wire at a 190 ps slew on the path from ln_ready to ln_data[77] (route-10),
# and the clock delay that made up for it put that register 63 ps after the mean arrival, past sign-off's port skew
# bound. A gate on a missing path from an input port whose output slew exceeds ECO_SLEW_PS therefore gets a buffer
# beside it first, which drives the wire in its place.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set weak {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port] || [get_property $start direction] ne "input"} continue
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew > $::env(ECO_SLEW_PS)} { dict set weak [get_full_name $pin] $slew }
    }
}
dict for {name slew} $weak {
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set place [[sta::sta_to_db_inst [get_property $pin instance]] getLocation]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [lmap load $loads { get_full_name $load }] \
        -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
        -buffer_name slew_buffer -net_name slew_net
    puts "eco: $name drives its wire at $slew ps of slew: a buffer beside it"
}

# clock delay at registers that a path reaches late
# The tree clocks some registers up to 90 ps before the mean arrival. Where a path still misses setup after repair,
# the register at its end gets delay buffers on its clock pin, one for each SKEW_BUFFER_PS of the miss (at most
# SKEW_BUFFERS_MOST), if the paths that it launches have twice that in hand; hold is repaired after. Sign-off holds
# registers on port paths within 5% of the period of the mean arrival, read midway between early and late, so no
# register on a path from an input is delayed past that bound less SKEW_MARGIN_PS. A register on a path from another
# register is delayed no later than the latest register arrival less SKEW_MARGIN_PS, so the spread does not grow. In
# repair-2 the probe slot search into u_packer.probe_read_index missed by 16 ps into registers clocked some 70 ps
# before the latest, whose own paths had 580 ps in hand. Where the bound holds fewer buffers than the miss asks for,
# the register gets as many as fit and the repair after them takes the rest: in repair-3 that path missed by 39.8 ps
# with room for two buffers, was left without them, and still missed by 21.2 ps after the repair.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set arrivals [dict get [::clock_arrival::sinks clk] slow]
set mean_arrival [::clock_arrival::mean $arrivals]
set arrival_of {}
dict for {pin time} $arrivals { dict set arrival_of [get_full_name $pin] $time }
set latest_from_port [expr {$mean_arrival + 0.05 * [get_property [get_clocks clk] period] - $::env(SKEW_MARGIN_PS)}]
set latest_from_register [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $::env(SKEW_MARGIN_PS)}]
set skewed {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        if {[get_property $start direction] ne "input"} continue
        set latest $latest_from_port
    } else {
        set latest $latest_from_register
    }
    set end [get_property $path endpoint]
    set register [get_property $end instance]
    if {[get_property $register is_macro] || [llength [get_pins -quiet -of_objects $register -filter "is_clock"]] != 1} continue
    set miss [expr {-[get_property $path slack]}]
    set count [expr {int(ceil(($miss + $::env(SKEW_MARGIN_PS)) / $::env(SKEW_BUFFER_PS)))}]
    set clock_name [get_full_name [get_pins -of_objects $register -filter "is_clock"]]
    if {![dict exists $arrival_of $clock_name]} continue
    set room [expr {int(floor(($latest - [dict get $arrival_of $clock_name]) / $::env(SKEW_BUFFER_PS)))}]
    if {$room < 1} {
        puts "eco: [get_full_name $register] misses by $miss ps from [get_full_name $start], left: no delay buffer fits in the skew bound"
        continue
    }
    if {$count > $room} {
        puts "eco: [get_full_name $register] misses by $miss ps from [get_full_name $start], $room of $count delay buffers fit in the skew bound"
        set count $room
    }
    set delay [expr {$count * $::env(SKEW_BUFFER_PS)}]
    set launched [get_property [lindex [find_timing_paths -from $register -path_delay max -corner slow] 0] slack]
    if {$count > $::env(SKEW_BUFFERS_MOST) || $launched < 2 * $delay} {
        puts "eco: [get_full_name $register] misses by $miss ps from [get_full_name $start], left: launched paths $launched ps"
        continue
    }
    lappend skewed [list [get_full_name $register] $count $miss [get_full_name $start]]
}

# The buffers go in only once every path has been read, because an insertion leaves the path objects stale.
foreach entry $skewed {
    lassign $entry name count miss start
    set register [get_cells $name]
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set place [[[ord::get_db_block] findInst $name] getLocation]
    set location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [list [get_full_name $clock_pin]] -location $location \
            -buffer_name skew_buffer -net_name skew_net
    }
    puts "eco: $name misses by $miss ps from $start: $count delay buffers on its clock"
}
if {[llength $skewed] || [dict size $weak]} {
    global_route -start_incremental
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {![string match skew_buffer* [$inst getName]] && ![string match slew_buffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1
    set_dont_touch [get_cells -quiet {skew_buffer* slew_buffer*}]
    repair_routed 1 $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# hold at SRAM inputs
# Sign-off's fast corner found SRAM data inputs up to 14 ps shorter of hold than this stage's timing (signoff-2:
# -2.3 ps at a regfile input that the stage had at +11.6 ps). Each SRAM input with less than SRAM_HOLD_MARGIN of hold
# at FF gets a delay buffer at its pin, where its setup at SS has twice SRAM_HOLD_SETUP_PS in hand.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set delayed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set hold_paths [find_timing_paths -to [get_pins $name] -path_delay min -corner fast]
        if {![llength $hold_paths] || [get_property [lindex $hold_paths 0] slack] >= $::env(SRAM_HOLD_MARGIN)} continue
        set setup [get_property [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0] slack]
        if {$setup < 2 * $::env(SRAM_HOLD_SETUP_PS)} {
            puts "eco: $name has [get_property [lindex $hold_paths 0] slack] ps of hold and only $setup ps of setup, left"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend delayed [list $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    }
}
foreach entry $delayed {
    lassign $entry name location
    insert_buffer -buffer_cell $::env(SRAM_HOLD_BUFFER) -load_pins [list $name] -location $location \
        -buffer_name sram_hold_buffer -net_name sram_hold_net
}
puts "eco: [llength $delayed] SRAM inputs get a delay buffer"
if {[llength $delayed]} {
    global_route -start_incremental
    detailed_placement
    check_placement
    foreach inst [$block getInsts] {
        if {![string match sram_hold_buffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1
    set_dont_touch [get_cells sram_hold_buffer*]
}

# checks
set markers [count_route_violations $::env(STAGE_REPORT).drc]
set faults [count_wiring_faults]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# timing is reported on OpenROAD's extraction of the written DEF (flow/report_extracted.tcl)
set report [open $::env(STAGE_REPORT) w]
puts $report "port_buffers [llength $buffered]"
puts $report "skewed_registers [llength $skewed]"
puts $report "sram_hold_buffers [llength $delayed]"
puts $report "router_violations $markers"
puts $report "wiring_faults $faults"
close $report
if {$markers > 0 || $faults > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "eco: $markers router violations, $faults wiring faults"
}
