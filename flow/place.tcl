source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN)
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock, through the clock gates and any buffers
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    set sinks {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend sinks $inst
            } elseif {[regexp {^(ICG|BUF|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

set flops [open $::env(FLOPS) w]
foreach {port domain} {clk core hclk fabric} {
    foreach inst [clock_sinks $port] {
        lassign [$inst getLocation] x y
        puts $flops [format "%s\t%s\t%.3f\t%.3f" $domain [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $flops

write_db $::env(STAGE_ODB)
