source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/rc.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# registers by their RTL name, which the database keeps ahead of the flop's suffix with its brackets escaped
array set registers {}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
    if {![[$inst getMaster] isSequential]} continue
    set registers([string map {\\ {}} [lindex [split [$inst getName] \$] 0]]) $inst
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
    if {![info exists ::registers($name)]} { error "change: no register $name" }
    return $::registers($name)
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc location {inst} {
    return [$inst getLocation]
}

# every net whose pins change is routed again
set changed_nets {}
set new_cells {}
set used_spares {}
set repair_cells {}
set resized {}

# Nets are kept by name, since a repair may remove one.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::changed_nets [$old getName]
    }
    $iterm connect $net
    lappend ::changed_nets [$net getName]
}

# A base cell that a change replaces leaves its nets at once and the database once the change's cells are counted.
set removed_cells {}
proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        $iterm disconnect
        lappend ::changed_nets [$net getName]
    }
    lappend ::removed_cells $inst
}

# A free spare of the same master in the module's group serves before a new cell, if it stands within SPARE_REACH
# of the place that the gate wants. A spare is free while its output drives nothing. Its tied inputs are left tied
# unless the change connects them.
proc take_cell {master_name module name place} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "change: no master $master_name" }
    lassign $place x y
    set reach [expr {$::env(SPARE_REACH) * [$::block getDbUnitsPerMicron]}]
    foreach inst $::spares {
        if {[$inst getMaster] ne $master || ![string match "spare_${module}_*" [$inst getName]]} continue
        if {[string match "spare_${module}_clk_*" [$inst getName]] || $inst in $::used_spares} continue
        lassign [location $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) > $reach} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
        }
        if {!$free} continue
        $inst setDoNotTouch 0
        lappend ::used_spares $inst
        puts "change: $name on spare [$inst getName]"
        return $inst
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# a gate of the change, its output on a new net named after it
# The net's name differs from the cell's, because a netlist reader may hold both in one name space.
proc gate {master module name place inputs {output Y}} {
    set inst [take_cell $master $module $name $place]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    connect $inst $output $net
    return $net
}

# The new flop takes the place of a spare flop of its domain, or of a new one beside the register block, and the
# clock leaf of its nearest register of that domain in the module.
proc place_register {name pattern neighbours} {
    set inst ""
    foreach candidate $::spares {
        if {![string match $pattern [$candidate getName]] || $candidate in $::used_spares} continue
        if {[[$candidate findITerm QN] getNet] ne "NULL"} continue
        set inst $candidate
        break
    }
    if {$inst eq ""} {
        set anchor [register [lindex $neighbours 0]]
        set inst [odb::dbInst_create $::block [$anchor getMaster] [escaped $name]]
        lassign [location $anchor] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::new_cells $inst
        puts "change: $name is a new flop, no free spare matches $pattern"
    } else {
        puts "change: $name on spare [$inst getName]"
        lappend ::used_spares $inst
        $inst rename [escaped $name]
    }

    lassign [location $inst] x y
    set nearest ""
    set best 0
    foreach register_name $neighbours {
        set other [register $register_name]
        lassign [location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    connect $inst CLK [pin_net $nearest CLK]
    connect $inst SE [pin_net $nearest SE]
    puts "change: $name clocked from [[pin_net $nearest CLK] getName] with [$nearest getName], [expr {$best / 1000.0}] um away"
    return $inst
}

# the clock port that a net is buffered from, or nothing behind a clock gate
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# registers of a pattern whose clock comes from the port through buffers alone
proc registers_on {pattern clock} {
    set found {}
    foreach name [lsort [array names ::registers $pattern]] {
        set pin [$::registers($name) findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        if {[clock_source [$pin getNet]] eq $clock} { lappend found $name }
    }
    return $found
}

# scan chains as listed: one line for each chain, then its order
set chain_heads {}
set chain_orders {}
set listing [open $::env(CHAINS_IN)]
while {[gets $listing line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
        dict set chain_heads [lindex $words 1] [lindex $words 2]
    } elseif {[lindex $words 0] eq "order"} {
        dict set chain_orders [lindex $words 1] [lrange $words 2 end]
    }
}
close $listing

# The new flop follows the member of the chain nearest to it that has a follower, and takes over that
# follower's scan input.
proc stitch {inst chains} {
    lassign [location $inst] x y
    set best ""
    foreach chain $chains {
        set order [dict get $::chain_orders $chain]
        for {set index 0} {$index < [llength $order] - 1} {incr index} {
            set member [$::block findInst [lindex $order $index]]
            lassign [location $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $chain $index $distance]
            }
        }
    }
    lassign $best chain index distance
    set order [dict get $::chain_orders $chain]
    set follower [$::block findInst [lindex $order [expr {$index + 1}]]]
    connect $inst SI [pin_net $follower SI]
    set output [pin_net $inst QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $::block "[$inst getName]_scan"]
        connect $inst QN $output
    }
    connect $follower SI $output
    dict set ::chain_orders $chain [linsert $order [expr {$index + 1}] [$inst getName]]
    puts "change: [$inst getName] joins chain $chain after [lindex $order $index], [expr {$distance / 1000.0}] um away"
}

proc chains_of {pattern} {
    set found {}
    dict for {chain order} $::chain_orders {
        foreach name $order {
            if {[string match $pattern $name]} {
                lappend found $chain
                break
            }
        }
    }
    return $found
}

# the change
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getId] [[$inst getMaster] getName]
}
global_route -start_incremental
source $::env(CHANGE_SCRIPT)

# Slew, load and fanout of the changed nets are repaired on placement estimates, with the base's cells held at
# their size and its other nets as they are, so that the change buffers only its own nets.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set own {}
foreach inst [concat $new_cells $used_spares] {
    dict set own [$inst getId] 1
}
set held_size {}
foreach inst [$block getInsts] {
    if {[dict exists $own [$inst getId]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_size $inst
}
set changed_ids {}
foreach name $changed_nets {
    dict set changed_ids [[$block findNet $name] getId] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $changed_ids [$net getId]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# The late lookup crosses 250 um of the core, so the buffers are SLVT: a setup repair of the change's own cells
# gained nothing that it did not take back for hold.
set slow_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slow_buffers
estimate_parasitics -placement
repair_design
unset_dont_use $slow_buffers
set_dont_use $::env(PNR_DONT_USE)

# Hold at FF of the register and clock gate inputs that the change reached, as the hold stage repairs it: delay
# buffers at the input, one for each HOLD_ECO_BUFFER_FAST_PS short of HOLD_ECO_MARGIN and CHANGE_HOLD_MARGIN, where
# setup keeps HOLD_ECO_SETUP_KEEP. New flops on the hclk tree miss by some 60 ps, since that clock's hold uncertainty is 100 ps.
# The buffers go in here, before legalization, so that no cell of the base moves for them.
set ends {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock])} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set hold_buffers 0
set delayed {}
foreach end [lsort -unique $ends] {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} continue
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    set margin [expr {$::env(HOLD_ECO_MARGIN) + $::env(CHANGE_HOLD_MARGIN)}]
    if {$slack >= $margin} continue
    set count [expr {int(ceil(($margin - $slack) / $::env(HOLD_ECO_BUFFER_FAST_PS)))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * $::env(HOLD_ECO_BUFFER_SLOW_PS) + $::env(HOLD_ECO_SETUP_KEEP)} {
        puts "change: $end has $slack ps of hold at FF and $setup ps of setup at SS, left to the hold stage"
        continue
    }
    lappend delayed [list $end $count $slack]
}
foreach inst $held_size {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach entry $delayed {
    lassign $entry end count slack
    lassign [split $end /] inst_name pin_name
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins [list $end] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $::env(CHANGE_NAME)_hold \
            -net_name $::env(CHANGE_NAME)_hold_net
        incr hold_buffers
    }
    puts "change: $end has $slack ps of hold at FF: $count delay buffers"
}

# Only new and resized cells move: every other placed cell is held while they are legalized.
set moving {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $masters $id]} {
        if {![dict exists $own $id]} {
            $inst rename "$::env(CHANGE_NAME)_buffer_[llength $repair_cells]"
            lappend repair_cells $inst
        }
        lappend moving $inst
    } elseif {[dict get $masters $id] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        lappend moving $inst
    }
}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
}
set removed_names {}
foreach inst $removed_cells {
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}
set moving_ids {}
foreach inst $moving {
    dict set moving_ids [$inst getId] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving_ids [$inst getId]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set rerouted {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_REPORT).drc -verbose 1

# checks
set markers [count_route_violations $::env(STAGE_REPORT).drc]
set faults [count_wiring_faults]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

set listing [open $::env(CHAINS_OUT) w]
dict for {chain order} $chain_orders {
    puts $listing "chain $chain [dict get $chain_heads $chain] [llength $order] [lindex $order 0] [lindex $order end]"
}
dict for {chain order} $chain_orders {
    puts $listing "order $chain [join $order]"
}
close $listing

set report [open $::env(STAGE_REPORT) w]
puts $report "change $::env(CHANGE_NAME)"
puts $report "cells_added [llength $new_cells]"
puts $report "repair_buffers [llength $repair_cells]"
puts $report "hold_buffers $hold_buffers"
puts $report "cells_resized [llength $resized]"
puts $report "cells_removed [llength $removed_names] [join $removed_names]"
puts $report "spares_used [llength $used_spares]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $markers"
puts $report "wiring_faults $faults"
close $report
puts "change: [llength $new_cells] cells added, [llength $repair_cells] repair buffers, [llength $resized] cells resized,\
    [llength $used_spares] spares used, [llength $rerouted] nets rerouted"
if {$markers > 0 || $faults > 0} {
    file rename -force $::env(STAGE_ODB) $::env(STAGE_ODB).failed
    error "change: $markers router violations, $faults wiring faults"
}
