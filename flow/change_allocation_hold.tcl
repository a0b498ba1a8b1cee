# Synthesis left the hot-page lookup (hp_sd_hot) without a name, so scripts/eco_points.py finds its net by
# simulating the base netlist against the lookup's definition. Where synthesis folded it into to_bank_line, the
# gates between that net and head_full and pm_promoting are copied with head_full tied to 1 and pm_promoting to 0,
# which leaves the lookup.
source $::env(ECO_POINTS)
lassign $eco_point(hp_sd_hot) hot_name hot_inverted
set hot [$block findNet $hot_name]
if {$hot eq "NULL"} { error "change: no net $hot_name" }

set chosen [register u_store_buffer.chosen_valid]
set near [location $chosen]
set module u_store_buffer
if {[llength $eco_point(hp_sd_hot_copy)]} {
    set full_low [pin_net [register u_store_buffer.head_full] QN]
    set promoting_low [pin_net [register u_promotion.pm_promoting] QN]
    set tied [$block findNet spare_${module}_low]
    set copies [dict create [$full_low getName] $tied]
    foreach name $eco_point(hp_sd_hot_copy) {
        set original [$block findInst [escaped $name]]
        if {$original eq "NULL"} { error "change: no cell $name" }
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $promoting_low && ![dict exists $copies [$promoting_low getName]]} {
                dict set copies [$promoting_low getName] [gate INVx1_ASAP7_75t_R $module allocation_not_promoting \
                    [location [register u_promotion.pm_promoting]] [list A $tied]]
            }
        }
    }
    set index 0
    foreach name $eco_point(hp_sd_hot_copy) {
        set original [$block findInst [escaped $name]]
        if {$original eq "NULL"} { error "change: no cell $name" }
        set inputs {}
        foreach iterm [$original getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {[dict exists $copies [$net getName]]} { set net [dict get $copies [$net getName]] }
            lappend inputs [[$iterm getMTerm] getName] $net
        }
        set master [[$original getMaster] getName]
        set net_name [[$output getNet] getName]

        # The last gate is copied as its inverting twin, which drives the crossing one stage sooner.
        if {$net_name eq $hot_name && [regexp {^(AO|OA|AND|OR)([0-9]+)x[0-9]+_ASAP7_75t_} $master -> kind inputs_kind]} {
            set twin [dict get {AO AOI OA OAI AND NAND OR NOR} $kind]${inputs_kind}x1_ASAP7_75t_SL
            if {[$db findMaster $twin] ne "NULL"} {
                set master $twin
                set hot_inverted [expr {1 - $hot_inverted}]
            }
        }
        set copy [gate $master $module allocation_hot_$index [location $original] $inputs [[$output getMTerm] getName]]
        dict set copies $net_name $copy
        incr index
    }
    set hot [dict get $copies $hot_name]
    puts "change: hp_sd_hot from a copy of $index gates with head_full tied, the last one $master"
}
# where the copy of the lookup ends, and the crossing starts
foreach iterm [$hot getITerms] {
    if {[$iterm isOutputSignal]} { set source [location [$iterm getInst]] }
}

# fewer than four entries free, counting the allocation in the write stage, beside the occupancy count
for {set bit 0} {$bit < 7} {incr bit} {
    set free_bit($bit) [pin_net [register u_store_buffer.sb_occupancy\[$bit\]] QN]
}
set near [location [register u_store_buffer.sb_occupancy\[5\]]]
set write_alloc_low [pin_net [register u_store_buffer.write_alloc] QN]
set below_one [gate AND3x1_ASAP7_75t_R $module allocation_below_one $near \
    [list A $write_alloc_low B $free_bit(1) C $free_bit(0)]]
set below_four [gate OR2x2_ASAP7_75t_R $module allocation_below_four $near [list A $free_bit(2) B $below_one]]
set below_low [gate AND3x1_ASAP7_75t_R $module allocation_below_low $near \
    [list A $free_bit(4) B $free_bit(3) C $below_four]]
set not_short [gate OA21x2_ASAP7_75t_R $module allocation_not_short $near \
    [list A1 $free_bit(5) A2 $below_low B $free_bit(6)]]

# chosen_valid set while short of entries (armed), and its complement, so that only the lookup remains to join late
set chosen_low [pin_net $chosen QN]
set armed [gate NOR2x1_ASAP7_75t_R $module allocation_armed $near [list A $chosen_low B $not_short]]
set armed_low [gate OR2x2_ASAP7_75t_R $module allocation_armed_low $near [list A $chosen_low B $not_short]]

# The chosen entry registers load on alloc or while chosen_valid is low, so they hold while room is gated off,
# unless the core reset clears them. Each group of up to eight neighbouring registers gets its own hold gate, so
# that the lookup meets no buffer tree on its way to them.
set core_reset [pin_net [register u_core_reset_sync.q] QN]
set keep_off [gate OR2x2_ASAP7_75t_R $module allocation_keep_off [location $chosen] [list A $armed_low B $core_reset]]
# groups of up to eight neighbours from a list of {x y item}: the westmost left (then southmost) and its nearest
proc neighbours {entries} {
    set groups {}
    while {[llength $entries]} {
        set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
        lassign [lindex $entries 0] fx fy
        set by_distance {}
        foreach entry $entries {
            lassign $entry x y
            lappend by_distance [list [expr {abs($x - $fx) + abs($y - $fy)}] $entry]
        }
        set group {}
        set rest {}
        foreach entry [lsort -integer -index 0 $by_distance] {
            if {[llength $group] < 8} {
                lappend group [lindex $entry 1]
            } else {
                lappend rest [lindex $entry 1]
            }
        }
        lappend groups $group
        set entries $rest
    }
    return $groups
}
proc centre {group} {
    set sx 0
    set sy 0
    foreach entry $group {
        lassign $entry x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}
set entries {}
foreach name [lsort [array names registers u_store_buffer.chosen_*]] {
    lassign [location [register $name]] x y
    lappend entries [list $x $y $name]
}
set keep_groups [neighbours $entries]

# Every gate that the lookup joins, with its place: the forced nets of chosen_valid's fan-out and the hold gates.
# A net of chosen_valid's fan-out that is constant once chosen_valid reads 0 takes that constant while room is
# gated off (chosen_valid set, short of entries, page not hot), at the loads that lead on to other registers.
# scripts/eco_points.py finds the last such nets of each path, so that the late lookup joins near the path's end.
# Each group of up to eight neighbouring loads of such a net gets its own gate, so that no gate of the change
# drives more loads than the base's own driver of the net did in one place.
set joins {}
set forced_groups 0
foreach point $eco_point(chosen_valid) {
    lassign $point net_name constant loads
    set entries {}
    foreach load $loads {
        lassign $load inst_name pin
        set inst [$block findInst [escaped $inst_name]]
        if {$inst eq "NULL"} { error "change: no cell $inst_name" }
        lassign [location $inst] x y
        lappend entries [list $x $y $load]
    }
    foreach group [neighbours $entries] {
        lappend joins [list [centre $group] room [list $net_name $constant [lmap entry $group {lindex $entry 2}]]]
        incr forced_groups
    }
}
foreach group $keep_groups {
    lappend joins [list [centre $group] keep [lmap entry $group {lindex $entry 2}]]
}

# The joins gather into clusters of gates within JOIN_RADIUS of one another, which the lookup visits nearest first.
set radius [expr {$::env(JOIN_RADIUS) * [$block getDbUnitsPerMicron]}]
set clusters {}
foreach join $joins {
    lassign [lindex $join 0] x y
    set home -1
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        foreach other [lindex $clusters $i] {
            lassign [lindex $other 0] ox oy
            if {abs($ox - $x) + abs($oy - $y) <= $radius} { set home $i; break }
        }
        if {$home >= 0} break
    }
    if {$home < 0} {
        lappend clusters [list $join]
    } else {
        lset clusters $home [concat [lindex $clusters $home] [list $join]]
    }
}

# The lookup crosses 250 um of the core to the decision on a chain of SLVT inverters at most REPEATER_SPAN um apart,
# on the straight line from one place to the next, each driving a short wire as the base's own repeaters on this leg
# do. Each leg has the fewest stages that keep the span. Gates at a cluster take the lookup in the polarity that
# arrives, and the other polarity from one inverter there, which costs less than a stage more on the way.
set repeaters 0
proc repeat {net from to at_start} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}]
    set spans [expr {max(1, int(ceil($length / $::env(REPEATER_SPAN))))}]
    set stages [expr {$at_start ? $spans + 1 : $spans}]
    for {set i 0} {$i < $stages} {incr i} {
        set step [expr {$at_start ? ($stages > 1 ? $i / double($stages - 1) : 1.0) : ($i + 1) / double($stages)}]
        set place [list [expr {round($x0 + ($x1 - $x0) * $step)}] [expr {round($y0 + ($y1 - $y0) * $step)}]]
        set net [gate INVx8_ASAP7_75t_SL u_store_buffer allocation_repeat_$::repeaters $place [list A $net]]
        incr ::repeaters
    }
    return [list $net $stages]
}

# the lookup in the wanted polarity at the current cluster, from one inverter there when the other one arrives
proc polarity_of {wanted} {
    upvar #0 polarity polarity index index centre centre lookup lookup module module
    if {$polarity($wanted) eq ""} {
        set polarity($wanted) [gate INVx3_ASAP7_75t_SL $module allocation_lookup_$index $centre [list A $lookup]]
        incr index
    }
    return $polarity($wanted)
}
# A load of a forced net that is an OA21 or OAI21 on an A input, whose other A input comes late, is folded into
# that gate: one AO221 or AOI221 takes the late input and the lookup side by side, where the forced gate and the
# load would put two gates after the lookup. The base's late input into the head registers' clock gate and the
# lookup arrive within 10 ps of each other. The first such load is folded, and the loads left are returned for
# the forced gate.
proc fold {net constant loads place} {
    upvar #0 armed armed armed_low armed_low module module index index
    set load ""
    foreach entry $loads {
        lassign $entry inst_name pin
        set candidate [$::block findInst [escaped $inst_name]]
        set master [[$candidate getMaster] getName]
        if {$pin in {A1 A2} && [regexp {^OAI?21x} $master]} {
            set load $candidate
            break
        }
    }
    if {$load eq ""} { return $loads }
    set rest [lsearch -all -inline -not -exact $loads $entry]
    if {[string match OA21x*_ASAP7_75t_* $master]} {
        set folded AO221x2_ASAP7_75t_SL
    } else {
        set folded AOI221x1_ASAP7_75t_SL
    }
    set late [pin_net $load [expr {$pin eq "A1" ? "A2" : "A1"}]]
    set side [pin_net $load B]
    set output [pin_net $load Y]
    set at [location $load]
    remove_cell $load
    set net_side [gate AND2x2_ASAP7_75t_R $module allocation_fold_net_$index $at [list A $net B $side]]
    if {$constant} {
        set armed_side [gate AND2x2_ASAP7_75t_R $module allocation_fold_armed_$index $at [list A $armed B $side]]
        set inputs [list A1 $late A2 $side B1 [polarity_of 1] B2 $armed_side C $net_side]
    } else {
        set room_side [gate AND2x2_ASAP7_75t_R $module allocation_fold_room_$index $at [list A $net_side B $armed_low]]
        set inputs [list A1 $late A2 $side B1 [polarity_of 0] B2 $net_side C $room_side]
    }

    # one folded gate for each load, since the AOI221 is weak and its load's next gate slows with its slew
    set loads_out {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads_out $iterm }
    }
    set copy 0
    foreach iterm $loads_out {
        set cell [take_cell $folded $module allocation_folded_${index}_$copy $at]
        foreach {pin_name input} $inputs {
            connect $cell $pin_name $input
        }
        if {$copy == 0} {
            connect $cell Y $output
        } else {
            set net [odb::dbNet_create $::block allocation_folded_${index}_${copy}_out]
            connect $cell Y $net
            connect [$iterm getInst] [[$iterm getMTerm] getName] $net
        }
        incr copy
    }
    puts "change: $inst_name ($master) folded into $copy cells of $folded, one for each load"
    return $rest
}

set here $source
set lookup $hot
set inverted $hot_inverted
set at_start 1
set index 0
while {[llength $clusters]} {
    set best -1
    set nearest 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign $here hx hy
        lassign [lindex $clusters $i 0 0] x y
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $i }
    }
    set cluster [lindex $clusters $nearest]
    set clusters [lreplace $clusters $nearest $nearest]
    set sx 0
    set sy 0
    foreach join $cluster {
        lassign [lindex $join 0] x y
        incr sx $x
        incr sy $y
    }
    set centre [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
    lassign [repeat $lookup $here $centre $at_start] lookup stages
    set inverted [expr {($inverted + $stages) % 2}]
    set at_start 0
    set here $centre

    set polarity($inverted) $lookup
    set other [expr {1 - $inverted}]
    set polarity($other) ""
    foreach join $cluster {
        lassign $join place kind data
        if {$kind eq "room"} {
            lassign $data net_name constant loads
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "change: no net $net_name" }
            set loads [fold $net $constant $loads $place]
            if {![llength $loads]} {
                incr index
                continue
            }
            if {$constant} {
                set forced [gate AO21x2_ASAP7_75t_SL $module allocation_room_$index $place \
                    [list A1 $armed A2 [polarity_of 1] B $net]]
            } else {
                set forced [gate OA21x2_ASAP7_75t_SL $module allocation_room_$index $place \
                    [list A1 [polarity_of 0] A2 $armed_low B $net]]
            }
            foreach load $loads {
                lassign $load inst_name pin
                set inst [$block findInst [escaped $inst_name]]
                if {$inst eq "NULL"} { error "change: no cell $inst_name" }
                connect $inst $pin $forced
            }
        } else {
            set keep [gate NOR2x2_ASAP7_75t_SL $module allocation_keep_$index $place [list A [polarity_of 0] B $keep_off]]
            foreach name $data {
                set flop [register $name]
                set at [location $flop]
                set keep_low [gate NAND2x1_ASAP7_75t_SL $module allocation_keep_low_$index $at \
                    [list A $keep B [pin_net $flop QN]]]
                set next [gate OA21x2_ASAP7_75t_SL $module allocation_next_$index $at \
                    [list A1 [pin_net $flop D] A2 $keep B $keep_low]]
                connect $flop D $next
                incr index
            }
        }
        incr index
    }
}
puts "change: [llength $eco_point(chosen_valid)] nets of chosen_valid's fan-out follow room through $forced_groups gates, and\
    [llength $keep_groups] hold gates keep the chosen entry registers, reached by $repeaters repeaters"

# The head registers' clock gate takes its enable from a copy of the enable's last gate beside it, so that the
# enable's slew, and the gate's setup time with it, no longer carry the other loads of that gate.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_store_buffer.u_head_gate.* [$inst getName]]} {
        continue
    }
    set enable [pin_net $inst ENA]
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set copy [gate [[$driver getMaster] getName] $module allocation_enable [location $inst] $inputs]
    connect $inst ENA $copy
    puts "change: [$inst getName] takes its enable from a copy of [$driver getName]"
}

# eviction starts at SB_ENTRIES - 12 in place of SB_ENTRIES - 4
# The new level lies below the old one, so the flop's next value only gains the new compare.
set evict [register u_store_buffer.evict_level]
set place [location $evict]
set low_bits [gate OR3x1_ASAP7_75t_R $module evict_low_bits $place [list A $free_bit(4) B $free_bit(3) C $free_bit(2)]]
set below_level [gate AND3x1_ASAP7_75t_R $module evict_below_level $place \
    [list A $free_bit(6) B $free_bit(5) C $low_bits]]
set early [gate NOR2x1_ASAP7_75t_R $module evict_early $place [list A $below_level B $core_reset]]
set next [gate OR2x2_ASAP7_75t_R $module evict_next $place [list A [pin_net $evict D] B $early]]
connect $evict D $next
