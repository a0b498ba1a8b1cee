source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# M5 has 19 ohm/um, against the platform's 51 ohm/um for clock wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# bank channel blockages off
# They only steer global placement. Taps and end caps stand under them, which the placement check takes for
# illegal, and hold buffers for the SRAM inputs belong next to the pins in the channels.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far from their registers, so their
# pins are taken off while it runs and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# tree, with its skew bounded because port budgets count from the mean arrival
estimate_parasitics -placement
build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/restitch.tcl

# SRAM clock pins onto the register tree
# An SRAM clock pin loads 25 fF, as much as some fifty flops, so each SRAM gets a buffer of the root's size beside
# its pins, driven from the same net as the nearest ungated leaf buffer of its clock. It then sees about the
# latency of the registers under that leaf.
proc tree_buffers {root} {
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set is_leaf 0
            foreach load [$output getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} { set is_leaf 1 }
            }
            lappend buffers [list $inst $is_leaf]
            if {!$is_leaf} { lappend nets $output }
        }
    }
    return $buffers
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set buffers_of {}
set sram_buffers {}
set sram_pins {}
foreach entry $sram_clocks {
    lassign $entry iterm net
    set sram [$iterm getInst]
    set key "[$sram getName] [$net getName]"
    if {![dict exists $sram_buffers $key]} {
        if {![dict exists $buffers_of [$net getName]]} { dict set buffers_of [$net getName] [tree_buffers $net] }
        lassign [$iterm getAvgXY] found x y
        set feed $net
        set best inf
        foreach candidate [dict get $buffers_of [$net getName]] {
            lassign $candidate leaf is_leaf
            if {$is_leaf && [distance $leaf $x $y] < $best} {
                set best [distance $leaf $x $y]
                set feed [[$leaf findITerm A] getNet]
            }
        }
        set name "sram_clock_[dict size $sram_buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $feed
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm Y] connect $leaf_net
        # beside the pin edge, outside the halo
        set box [$sram getBBox]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set place_x [expr {[$box xMin] - $halo - [$master getWidth]}]
        } else {
            set place_x [expr {[$box xMax] + $halo}]
        }
        $buffer setLocation $place_x $y
        $buffer setPlacementStatus PLACED
        dict set sram_buffers $key $buffer
        dict set sram_pins $key "[$sram getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [[[dict get $sram_buffers $key] findITerm Y] getNet]
}
puts "cts: [dict size $sram_buffers] SRAM clock buffers"
detailed_placement

# late SRAMs onto an earlier branch
# Registers near the regfiles are all behind clock gates, so their nearest ungated leaf can be 150 um away and
# their clock comes late. Such a buffer is fed instead from the tree buffer, at any level, whose own arrival and
# distance (taken at 0.25 ps/um) promise the mean of the registers, and it keeps that feed only if it gains.
proc register_mean {clock} {
    set latencies [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

estimate_parasitics -placement
set means {}
set lateness {}
dict for {key pin} $sram_pins {
    set clock [get_property [get_property [get_pins $pin] clocks] name]
    if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
    dict set lateness $key [expr {[arrival $pin] - [dict get $means $clock]}]
}
set tried {}
foreach round {1 2 3 4 5} {
    set moved {}
    dict for {key buffer} $sram_buffers {
        if {abs([dict get $lateness $key]) < $::env(CTS_MAX_SKEW) / 2.0} continue
        set own_delay [expr {[arrival [dict get $sram_pins $key]] - [arrival [$buffer getName]/A]}]
        set goal [expr {[arrival [dict get $sram_pins $key]] - [dict get $lateness $key]}]
        lassign [$buffer getLocation] x y
        set feed [[$buffer findITerm A] getNet]
        dict lappend tried $key [$feed getName]
        set choice $feed
        set best inf
        foreach candidate [dict get $buffers_of [lindex $key 1]] {
            set inst [lindex $candidate 0]
            set net [[$inst findITerm A] getNet]
            if {[$net getName] in [dict get $tried $key]} continue
            set promise [expr {[arrival [$inst getName]/A] + 0.25 * [distance $inst $x $y] / $dbu + $own_delay}]
            if {abs($promise - $goal) < $best} {
                set best [expr {abs($promise - $goal)}]
                set choice $net
            }
        }
        if {$choice eq $feed} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $choice
        dict set moved $key $feed
    }
    if {![dict size $moved]} break
    estimate_parasitics -placement
    dict for {key feed} $moved {
        set clock [get_property [get_property [get_pins [dict get $sram_pins $key]] clocks] name]
        set now [expr {[arrival [dict get $sram_pins $key]] - [dict get $means $clock]}]
        if {abs($now) < abs([dict get $lateness $key])} {
            dict set lateness $key $now
        } else {
            set buffer [dict get $sram_buffers $key]
            dict lappend tried $key [[[$buffer findITerm A] getNet] getName]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
        }
    }
    estimate_parasitics -placement
}
dict for {key late} $lateness {
    puts [format "cts: %s clocked %+.1f ps from the register mean" [lindex $key 0] $late]
}

# double width and spacing on the clock layers
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# timing with the built tree, both corners
estimate_parasitics -placement
balance_clock_tree $::env(CTS_MAX_SKEW)

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# timing repair, setup only
# Hold waits for the routed clocks: 4,166 of the 5,388 hold buffers that repair put in at this stage fed only ends
# with more than 15 ps in hand once routed (runs/cell-census.rst). Setup repair mends hold too, so hold is set aside
# while it runs.
repair_design
set_false_path -hold -from [all_clocks] -to [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_path_exceptions -hold -from [all_clocks] -to [all_clocks]

# repair cells out of the channel mouths
# The soft blockages keep placement out of the mouths, but repair puts its buffers beside their loads, which are
# often SRAM pins at the mouth, so such cells are moved to the band side of the mouth before legalizing.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set moved 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set edge [expr {abs([$box yMin] - $middle) < abs([$box yMax] - $middle) ? [$box yMin] - $dbu : [$box yMax] + $dbu}]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $inst setLocation $x $edge
            incr moved
        }
    }
}
puts "cts: $moved repair cells moved out of the channel mouths"
detailed_placement
check_placement

source $::env(FLOW_DIR)/report_clock.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
