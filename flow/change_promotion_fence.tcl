set module u_regs
set fabric_reset [pin_net [register u_fabric_reset_sync.q] QN]
set core_reset [pin_net [register u_core_reset_sync.q] QN]

# An input port meets its buffer first, so new loads go on the buffer's output, or behind a second inverter where
# the port's only load is an inverter. A port that the base left unread gets a buffer of its own beside its pin,
# since sign-off wants one at every port that switches.
proc port_input {name label} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    if {[llength $loads] == 1 && [regexp {^INV} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set inverter [[lindex $loads 0] getInst]
        return [gate INVx1_ASAP7_75t_R u_regs fence_port_$label [location $inverter] [list A [pin_net $inverter Y]]]
    }
    if {[llength $loads] == 0} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [$::block getCoreArea]
        set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
        return [gate $::env(PORT_BUFFER) u_regs fence_port_$label [list $x $y] [list A $net]]
    }
    return $net
}

# new flops
set hclk_neighbours [registers_on u_regs.* hclk]
set ctrl_fence [place_register u_regs.ctrl_fence\$_DFFE_PP_ spare_u_regs_sdfhx1_* $hclk_neighbours]
set shadow_fence [place_register u_regs.config_shadow\[32\]\$_DFFE_PP_ spare_u_regs_sdfhx1_* $hclk_neighbours]
set clk_neighbours [registers_on u_regs.rg_* clk]
set rg_fence [place_register u_regs.rg_fence\$_DFFE_PP_ spare_u_regs_clk_sdfhx1_* $clk_neighbours]
foreach flop [list $ctrl_fence $shadow_fence $rg_fence] output {fence_ctrl_q_low fence_shadow_q_low fence_rg_q_low} {
    if {[pin_net $flop QN] eq "NULL"} {
        connect $flop QN [odb::dbNet_create $block $output]
    }
}

# CTRL write of the AHB data phase
set near [location $ctrl_fence]
set word_ctrl [pin_net [register u_regs.data_word\[0\]] QN]
foreach bit {1 2 3} {
    set word_ctrl [gate AND2x2_ASAP7_75t_R $module fence_word_ctrl_$bit $near \
        [list A $word_ctrl B [pin_net [register u_regs.data_word\[$bit\]] QN]]]
}
set phase_running [gate NOR3x1_ASAP7_75t_R $module fence_write_phase $near \
    [list A [pin_net [register u_regs.data_phase] QN] B $fabric_reset C [pin_net [register u_regs.data_write] QN]]]
set ctrl_write [gate AND4x1_ASAP7_75t_R $module fence_ctrl_write $near \
    [list A $word_ctrl B $phase_running C [pin_net [register u_regs.data_error] QN] D [port_input ahb_ready ready]]]

# ctrl_fence takes HWDATA bit 4 on that write and clears in the fabric reset
set fence_data [gate AND2x2_ASAP7_75t_R $module fence_ctrl_data $near [list A $ctrl_write B [port_input ahb_wdata\[4\] data]]]
set fence_kept [gate NOR2x1_ASAP7_75t_R $module fence_ctrl_kept $near [list A $ctrl_write B [pin_net $ctrl_fence QN]]]
set fence_value_low [gate NOR2x1_ASAP7_75t_R $module fence_ctrl_low $near [list A $fence_data B $fence_kept]]
set fence_next [gate NOR2x1_ASAP7_75t_R $module fence_ctrl_next $near [list A $fence_value_low B $fabric_reset]]
connect $ctrl_fence D $fence_next

# configuration bit 32 loads with the other shadow bits at the start of a transfer
set near [location $shadow_fence]
set request_low [pin_net [register u_regs.config_request] QN]
set ack_low [pin_net [register u_regs.u_config_ack_sync.q] QN]
set start_low [gate NAND2x1_ASAP7_75t_R $module fence_start_low $near [list A $request_low B $ack_low]]
set start [gate INVx1_ASAP7_75t_R $module fence_start $near [list A $start_low]]
set shadow_next [gate AOI22x1_ASAP7_75t_R $module fence_shadow_next $near \
    [list A1 $start A2 [pin_net $ctrl_fence QN] B1 $start_low B2 [pin_net $shadow_fence QN]]]
connect $shadow_fence D $shadow_next

# rg_fence takes bit 32 when config_take passes, and clears in the core reset
set near [location $rg_fence]
set request [gate INVx1_ASAP7_75t_R $module fence_take_request $near \
    [list A [pin_net [register u_regs.u_config_request_sync.q] QN]]]
set take_low [gate NAND2x1_ASAP7_75t_R $module fence_take_low $near \
    [list A $request B [pin_net [register u_regs.config_ack] QN]]]
set take [gate INVx1_ASAP7_75t_R $module fence_take $near [list A $take_low]]
set taken [gate NOR2x1_ASAP7_75t_R $module fence_taken $near [list A $take_low B [pin_net $shadow_fence QN]]]
set held [gate NOR2x1_ASAP7_75t_R $module fence_held $near [list A $take B [pin_net $rg_fence QN]]]
set rg_low [gate NOR2x1_ASAP7_75t_R $module fence_rg_low $near [list A $taken B $held]]
set rg_next [gate NOR2x1_ASAP7_75t_R $module fence_rg_next $near [list A $rg_low B $core_reset]]
connect $rg_fence D $rg_next

# CTRL reads ctrl_fence at bit 4
# The bit joins ahead of the buffers and inverters that lead to the port, so that it passes the hold buffers
# that the base put there: joined at the port's own inverter, its path was 5.2 ps short of hold at FF.
set output [$block findBTerm ahb_rdata\[4\]]
set driver ""
foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
set inverted 0
while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set input [pin_net $driver A]
    set source ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" || [llength [$input getITerms]] != 2 || ![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
        break
    }
    set driver $source
}
if {$driver eq ""} { error "change: ahb_rdata\[4\] has no driving cell" }
set near [location $driver]
set writing [gate INVx1_ASAP7_75t_R $module fence_read_write $near [list A [pin_net [register u_regs.data_write] QN]]]
set read_phase [gate NOR2x1_ASAP7_75t_R $module fence_read_phase $near \
    [list A [pin_net [register u_regs.data_phase] QN] B $writing]]
set fence_value [gate INVx1_ASAP7_75t_R $module fence_read_fence $near [list A [pin_net $ctrl_fence QN]]]
set read_ctrl [gate AND4x1_ASAP7_75t_R $module fence_read_ctrl $near \
    [list A $word_ctrl B [pin_net [register u_regs.data_error] QN] C $fence_value D $read_phase]]
if {$inverted} {
    set read_low [gate INVx1_ASAP7_75t_R $module fence_read_low $near [list A $read_ctrl]]
    set read_value [gate AND2x2_ASAP7_75t_R $module fence_read_value $near [list A [pin_net $driver A] B $read_low]]
} else {
    set read_bit [gate NOR2x1_ASAP7_75t_R $module fence_read_bit $near [list A $read_ctrl B [pin_net $driver A]]]
    set read_value [gate INVx1_ASAP7_75t_R $module fence_read_value $near [list A $read_bit]]
}
connect $driver A $read_value

# stitching into the chains of their domains
stitch $ctrl_fence [chains_of u_regs.config_shadow*]
stitch $shadow_fence [chains_of u_regs.config_shadow*]
stitch $rg_fence [chains_of u_regs.rg_*]

# the promotion queue empties and no request leaves it while rg_fence is set
set module u_promotion
set fence_low [pin_net $rg_fence QN]
foreach bit {0 1} {
    set flop [register u_promotion.queue_valid\[$bit\]]
    set next [gate AND2x2_ASAP7_75t_R $module fence_queue_$bit [location $flop] [list A [pin_net $flop D] B $fence_low]]
    connect $flop D $next
}

# IDLE to START only while rg_fence is low: IDLE is state 0 and START state 1, and a pending flush goes first
set state0 [register u_promotion.state\[0\]]
set near [location $state0]
set idle [gate AND5x1_ASAP7_75t_R $module fence_idle $near [list \
    A [pin_net [register u_promotion.state\[0\]] QN] B [pin_net [register u_promotion.state\[1\]] QN] \
    C [pin_net [register u_promotion.state\[2\]] QN] D [pin_net [register u_promotion.state\[3\]] QN] \
    E [pin_net [register u_promotion.flush_busy] QN]]]
set fenced [gate INVx1_ASAP7_75t_R $module fence_set $near [list A $fence_low]]
set go [gate NAND2x1_ASAP7_75t_R $module fence_go $near [list A $idle B $fenced]]
set next [gate AND2x2_ASAP7_75t_R $module fence_state_next $near [list A [pin_net $state0 D] B $go]]
connect $state0 D $next

# a request taken from the queue as rg_fence rises goes from START back to IDLE, as for a held page, and sets no flag
set start_state [gate INVx1_ASAP7_75t_R $module fence_start_bit $near [list A [pin_net $state0 QN]]]
set start [gate AND4x1_ASAP7_75t_R $module fence_in_start $near [list \
    A $start_state B [pin_net [register u_promotion.state\[1\]] QN] \
    C [pin_net [register u_promotion.state\[2\]] QN] D [pin_net [register u_promotion.state\[3\]] QN]]]
set core_running [gate INVx1_ASAP7_75t_R $module fence_core_running $near [list A $core_reset]]
set stop [gate AND3x1_ASAP7_75t_R $module fence_stop $near [list A $start B $fenced C $core_running]]
set stop_low [gate INVx1_ASAP7_75t_R $module fence_stop_low $near [list A $stop]]
foreach name {state\[0\] state\[1\] state\[2\] state\[3\]} label {0 1 2 3} {
    set flop [register u_promotion.$name]
    set next [gate AND2x2_ASAP7_75t_R $module fence_stop_$label [location $flop] [list A [pin_net $flop D] B $stop_low]]
    connect $flop D $next
}

# the two flags keep their value there, as the controller's START arm leaves them, but for the core reset
foreach name {pm_promoting demote} label {promoting demote} {
    set flop [register u_promotion.$name]
    set place [location $flop]
    set value [gate INVx1_ASAP7_75t_R $module fence_${label}_value $place [list A [pin_net $flop QN]]]
    set next [gate AO22x1_ASAP7_75t_R $module fence_stop_$label $place \
        [list A1 [pin_net $flop D] A2 $stop_low B1 $value B2 $stop]]
    connect $flop D $next
}
