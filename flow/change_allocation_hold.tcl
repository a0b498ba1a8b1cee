# Synthesis left the hot-page lookup (hp_sd_hot) without a name, so scripts/eco_points.py finds its net by
# simulating the base netlist against the lookup's definition. Where synthesis folded it into to_bank_line, the
# gates between head_full and that net are copied with head_full tied to 1, which leaves the lookup.
source $::env(ECO_POINTS)
lassign $eco_point(hp_sd_hot) hot_name hot_inverted
set hot [$block findNet $hot_name]
if {$hot eq "NULL"} { error "change: no net $hot_name" }

set chosen [register u_store_buffer.chosen_valid]
set near [location $chosen]
set module u_store_buffer
if {[llength $eco_point(hp_sd_hot_copy)]} {
    set full_low [pin_net [register u_store_buffer.head_full] QN]
    set tied [$block findNet spare_${module}_low]
    set copies [dict create [$full_low getName] $tied]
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
        set copy [gate [[$original getMaster] getName] $module allocation_hot_$index [location $original] $inputs \
            [[$output getMTerm] getName]]
        dict set copies [[$output getNet] getName] $copy
        incr index
    }
    set hot [dict get $copies $hot_name]
    puts "change: hp_sd_hot from a copy of $index gates with head_full tied"
}
if {$hot_inverted} {
    set not_hot $hot
} else {
    foreach iterm [$hot getITerms] {
        if {[$iterm isOutputSignal]} { set source [location [$iterm getInst]] }
    }
    set not_hot [gate INVx2_ASAP7_75t_SL $module allocation_not_hot $source [list A $hot]]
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

# chosen_valid set while short of entries, so that only the lookup remains to join late
set chosen_low [pin_net $chosen QN]
set armed [gate NOR2x1_ASAP7_75t_R $module allocation_armed $near [list A $chosen_low B $not_short]]

# room replaces chosen_valid in alloc, pop and store_wait
# A net of chosen_valid's fan-out that is constant once chosen_valid reads 0 takes that constant while room is
# gated off (chosen_valid set, short of entries, page not hot), at the loads that lead on to other registers.
# scripts/eco_points.py finds the last such nets of each path, so that the late lookup joins near the path's end.
# The lookup arrives late from the hot-page store, 250 um east of the store decision, so each forced net gets
# its own gating beside the load that it feeds, and only the lookup's net crosses. These gates are SLVT.
set index 0
foreach point $eco_point(chosen_valid) {
    lassign $point net_name constant loads
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "change: no net $net_name" }
    set first [$block findInst [escaped [lindex $loads 0 0]]]
    if {$first eq "NULL"} { error "change: no cell [lindex $loads 0 0]" }
    set place [location $first]
    if {$constant} {
        set forced [gate AO21x2_ASAP7_75t_SL $module allocation_room_$index $place \
            [list A1 $armed A2 $not_hot B $net]]
    } else {
        set blocked [gate NAND2x2_ASAP7_75t_SL $module allocation_blocked_$index $place [list A $armed B $not_hot]]
        set forced [gate AND2x2_ASAP7_75t_SL $module allocation_room_$index $place [list A $net B $blocked]]
    }
    foreach load $loads {
        lassign $load inst_name pin
        set inst [$block findInst [escaped $inst_name]]
        if {$inst eq "NULL"} { error "change: no cell $inst_name" }
        connect $inst $pin $forced
    }
    incr index
}
puts "change: $index nets of chosen_valid's fan-out follow room"

# The chosen entry registers load on alloc or while chosen_valid is low, so they hold while room is gated off,
# unless the core reset clears them.
set core_reset [pin_net [register u_core_reset_sync.q] QN]
set near [location $chosen]
set blocked [gate NAND2x2_ASAP7_75t_SL $module allocation_blocked_keep $near [list A $armed B $not_hot]]
set keep [gate NOR2x2_ASAP7_75t_SL $module allocation_keep $near [list A $blocked B $core_reset]]
set kept 0
foreach name [lsort [array names registers u_store_buffer.chosen_*]] {
    set flop [register $name]
    set place [location $flop]
    set keep_low [gate NAND2x1_ASAP7_75t_R $module allocation_keep_low_$kept $place \
        [list A $keep B [pin_net $flop QN]]]
    set next [gate OA21x2_ASAP7_75t_R $module allocation_next_$kept $place \
        [list A1 [pin_net $flop D] A2 $keep B $keep_low]]
    connect $flop D $next
    incr kept
}
puts "change: $kept chosen entry registers hold while room is gated off"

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
