# Synthesis left the hot-page lookup (hp_sd_hot) without a name, so scripts/eco_points.py finds its net by
# simulating the base netlist against the lookup's definition.
source $::env(ECO_POINTS)
lassign $eco_point(hp_sd_hot) hot_name hot_inverted
set hot [$block findNet $hot_name]
if {$hot eq "NULL"} { error "change: no net $hot_name" }

set chosen [register u_store_buffer.chosen_valid]
set near [location $chosen]
set module u_store_buffer
if {$hot_inverted} {
    set not_hot $hot
} else {
    set not_hot [gate INVx1_ASAP7_75t_R $module hold_not_hot $near [list A $hot]]
}

# fewer than four entries free, counting the allocation in the write stage
for {set bit 0} {$bit < 7} {incr bit} {
    set free_bit($bit) [pin_net [register u_store_buffer.sb_occupancy\[$bit\]] QN]
}
set write_alloc_low [pin_net [register u_store_buffer.write_alloc] QN]
set below_one [gate AND3x1_ASAP7_75t_R $module hold_below_one $near \
    [list A $write_alloc_low B $free_bit(1) C $free_bit(0)]]
set below_four [gate OR2x2_ASAP7_75t_R $module hold_below_four $near [list A $free_bit(2) B $below_one]]
set below_low [gate AND3x1_ASAP7_75t_R $module hold_below_low $near \
    [list A $free_bit(4) B $free_bit(3) C $below_four]]
set short [gate OAI21x1_ASAP7_75t_R $module hold_short $near [list A1 $free_bit(5) A2 $below_low B $free_bit(6)]]

# room replaces chosen_valid in alloc, pop and store_wait
# Every load of the flop's output moves to the inverted room but the scan path.
set chosen_low [pin_net $chosen QN]
set loads {}
foreach iterm [$chosen_low getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
}
set no_room [gate AO21x1_ASAP7_75t_R $module hold_no_room $near [list A1 $short A2 $not_hot B $chosen_low]]
foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $no_room
}
puts "change: [llength $loads] loads of chosen_valid take room"

# The chosen entry registers load on alloc or while chosen_valid is low. With room in place of chosen_valid they
# would also load while room alone is gated off, so each holds its value then, unless the core reset clears it.
set blocked [gate NAND2x1_ASAP7_75t_R $module hold_blocked $near [list A $short B $not_hot]]
set core_reset [pin_net [register u_core_reset_sync.q] QN]
set keep [gate NOR3x1_ASAP7_75t_R $module hold_keep $near [list A $chosen_low B $blocked C $core_reset]]
set kept 0
foreach name [lsort [array names registers u_store_buffer.chosen_*]] {
    set flop [register $name]
    set place [location $flop]
    set keep_low [gate NAND2x1_ASAP7_75t_R $module hold_keep_low_$kept $place [list A $keep B [pin_net $flop QN]]]
    set next [gate OA21x2_ASAP7_75t_R $module hold_next_$kept $place \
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
