# scan chains by clock leaf
# Chains stitched by location cross from one clock leaf to another every few flops, and a flop whose clock comes
# later than its neighbour's needs hold delay in front of SI once the difference passes the neighbour's clock to
# output time. Each chain keeps its flops, head and tail, and visits the flops of one leaf in a row. The leaves are
# taken from the latest clock to the earliest in bands of SCAN_LEAF_BAND_PS at SS, nearest first within a band, so
# that a link never runs to a clock more than one band later.

# loads reached from a net through buffers and inverter pairs that the placement repair put in
proc reached_loads {net} {
    set loads {}
    set nets [list $net]
    set seen 0
    while {[llength $nets] && [incr seen] < 4096} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

proc next_flop {net} {
    foreach iterm [reached_loads $net] {
        if {![catch {$iterm getMTerm} mterm] && [$mterm getName] eq "SI"} {
            return $iterm
        }
    }
    return "NULL"
}

# members in chain order
proc chain_members {block input} {
    set si [next_flop [$input getNet]]
    if {$si eq "NULL"} {
        error "restitch: [$input getName] reaches no scan input"
    }
    set members [list [$si getInst]]
    while 1 {
        set si [next_flop [[[lindex $members end] findITerm QN] getNet]]
        if {$si eq "NULL"} break
        lappend members [$si getInst]
    }
    return $members
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

estimate_parasitics -placement
set block [ord::get_db_block]
set chains_file [open $::env(STAGE_CHAINS) w]
set orders {}
set crossings_before 0
set crossings_after 0
set later_links 0
foreach input [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match "scan_in*" [$bterm getName]] ? $bterm : [continue]}
    }]] {
    set chain [regsub {.*\[(\d+)\]} [$input getName] {\1}]
    set members [chain_members $block $input]
    set head [lindex $members 0]
    set tail [lindex $members end]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output ni [reached_loads [[$tail findITerm QN] getNet]]} {
        error "restitch: the chain of [$input getName] ends at [$tail getName], which does not reach scan_out\[$chain\]"
    }

    # leaves by band of clock arrival, nearest first within a band
    set groups [dict create]
    foreach inst [lrange $members 1 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set latest -inf
    set leaves {}
    dict for {leaf insts} $groups {
        set arrival [tcl::mathfunc::max {*}[lmap inst $insts { clock_arrival $inst }]]
        set latest [expr {max($latest, $arrival)}]
        lassign [[lindex $insts 0] getLocation] x y
        lappend leaves [list $leaf $arrival $x $y]
    }
    set bands {}
    foreach entry $leaves {
        dict lappend bands [expr {int(($latest - [lindex $entry 1]) / $::env(SCAN_LEAF_BAND_PS))}] $entry
    }
    set ordered [list $head]
    lassign [$head getLocation] at_x at_y
    foreach band [lsort -integer [dict keys $bands]] {
        set left [dict get $bands $band]
        while {[llength $left]} {
            set nearest 0
            set best inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [lindex $left $i] leaf arrival x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $i
                }
            }
            set insts [dict get $groups [lindex $left $nearest 0]]
            lappend ordered {*}$insts
            lassign [[lindex $insts end] getLocation] at_x at_y
            set left [lreplace $left $nearest $nearest]
        }
    }
    lappend ordered $tail

    set previous ""
    foreach inst $ordered {
        if {$previous ne "" && [leaf_of $inst] ne [leaf_of $previous]} {
            set rise [expr {[clock_arrival $inst] - [clock_arrival $previous]}]
            if {$rise > $::env(SCAN_LEAF_BAND_PS)} { incr later_links }
        }
        set previous $inst
    }

    foreach list [list $members $ordered] count {crossings_before crossings_after} {
        set previous ""
        foreach inst $list {
            if {$previous ne "" && [leaf_of $inst] ne $previous} { incr $count }
            set previous [leaf_of $inst]
        }
    }

    # SI of each flop after the head from the QN of the one before it
    # Links are remade as plain wires. Buffers that the placement repair put on the old links and that drive
    # nothing else are removed below, and the repair after the tree buffers the new links as they need.
    set previous [[$head findITerm QN] getNet]
    foreach inst [lrange $ordered 1 end] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    dict set orders $chain [list [llength $ordered] [$head getName] [$tail getName] [lmap inst $ordered { $inst getName }]]
}

# buffers left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        if {[llength [$output getBTerms]] > 0} continue
        if {[llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
    }
}
puts "restitch: $removed buffers of the old links removed"

# chain file in the form that the scan checks read
foreach chain [lsort -integer [dict keys $orders]] {
    lassign [dict get $orders $chain] length head tail names
    set domain [expr {$chain < $::env(SCAN_CHAINS_CORE) ? "core" : "fabric"}]
    puts $chains_file "chain $chain $domain $length $head $tail"
}
foreach chain [lsort -integer [dict keys $orders]] {
    puts $chains_file "order $chain [join [lindex [dict get $orders $chain] 3] { }]"
}
close $chains_file
puts "restitch: $crossings_before leaf changes along the chains before, $crossings_after after"
puts "restitch: $later_links links run to a clock more than $::env(SCAN_LEAF_BAND_PS) ps later"
