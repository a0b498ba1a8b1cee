# Each flip-flop is replaced by its scan twin under the same name. The twins keep QN, so D to QN is unchanged, and SI is joined when the chains are stitched.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^DFFLQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
        set twin [$db findMaster SDFLx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^DFF} $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    } else {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops"
