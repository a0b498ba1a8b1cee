source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHAINS)

# scan chains, SI from the previous flop's QN
foreach entry $scan_chains {
    lassign $entry chain domain members
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }

    # the RTL ties scan_out low until the chains exist
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
}

source $::env(FLOW_DIR)/spares.tcl
global_connect

set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# repair of the placed netlist
estimate_parasitics -placement
repair_design
repair_timing -setup

source $::env(FLOW_DIR)/report_place.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
