source $::env(FLOW_DIR)/corners.tcl
set stage $::env(CENSUS_STAGE)
set build $::env(CENSUS_BUILD)
set out $::env(CENSUS_OUT)

proc fail {message} {
    puts "hold_census: FAIL $message"
    exit 1
}

# the final database on its extraction, or a stage's database on the estimate with which it repaired
if {$stage eq "final"} {
    read_db $build/final.odb
    source $::env(FLOW_DIR)/rc.tcl
    read_spef -corner slow $build/final.spef
    read_spef -corner fast $build/final.spef
    set ::scan_en_free 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
} elseif {$stage eq "cts"} {
    read_db $build/cts.odb
    set ::scan_en_free 1
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_DIR)/rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
    read_db $build/global_route.odb
    set ::scan_en_free 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_DIR)/rc.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    estimate_parasitics -global_routing
} else {
    fail "unknown stage $stage"
}
set block [ord::get_db_block]
puts [format "hold_census: %s hold WNS at FF %.1f ps, setup WNS at SS %.1f ps" $stage \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]

# one hold check as JSON, cut down to the two clock pins, their arrivals, CRPR and slack
proc last_point {text first last} {
    set part [string range $text $first $last]
    set pins [regexp -all -inline {"pin": "[^"]*"} $part]
    set arrivals [regexp -all -inline {"arrival": [^,\s]+} $part]
    if {![llength $pins] || [llength $pins] != [llength $arrivals]} { return {- -} }
    return [list [lindex [split [lindex $pins end] \"] 3] [lindex [split [lindex $arrivals end] " "] 1]]
}

proc hold_check {corner from through to} {
    set options [list -path_delay min -corner $corner -format json -from $from -to $to]
    if {$through ne ""} { lappend options -through $through }
    sta::redirect_string_begin
    report_checks {*}$options
    set text [sta::redirect_string_end]
    if {![regexp {"slack": ([^,\s]+)} $text -> slack]} { return {} }
    if {![regexp {"crpr": ([^,\s]+)} $text -> crpr]} { set crpr 0 }

    # An output port has no capture clock path, only its output delay.
    set source [string first {"source_clock_path"} $text]
    set data [string first {"source_path"} $text]
    set target [string first {"target_clock_path"} $text]
    set tail [string first {"data_arrival_time"} $text]
    set launch {- -}
    set capture {- -}
    if {$source >= 0 && $data > $source} { set launch [last_point $text $source $data] }
    if {$target >= 0 && $tail > $target} { set capture [last_point $text $target $tail] }
    return [concat $launch $capture $crpr $slack]
}

if {$stage eq "final"} {
    proc is_hold {inst} {
        return [string match hold* [$inst getName]]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    proc end_class {iterm} {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} { return sram }
        if {[string match ICG* $name] && $pin in {ENA SE}} { return clock_gate }
        if {[string match SDF* $name] && $pin eq "SI"} { return scan }
        if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] && $pin eq "D"} { return data }
        return other
    }

    # chains of hold buffers and the pins that they delay
    set ends {}
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} { fail "hold buffer [$inst getName] drives no net" }
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal] || [is_hold [$iterm getInst]]} continue
            set master [[$iterm getInst] getMaster]
            dict set ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [list [end_class $iterm] [$master getName] [[$iterm getMTerm] getName] $output]
        }
        foreach bterm [$output getBTerms] {
            dict set ends [$bterm getName] [list port - - $output]
        }
    }
    if {![dict size $ends]} { fail "no hold buffer in front of any pin" }

    # timing of every buffered end: its worst hold path at FF, then the same register pair at SS
    set table [open $out.final.tsv w]
    puts $table "end\tclass\tmaster\tpin\tdepth\tchain\tlaunch\tcapture\tcorner\tlaunch_pin\tlaunch_arrival\tcapture_pin\tcapture_arrival\tcrpr\tslack"
    dict for {name entry} $ends {
        lassign $entry class master pin net
        set chain {}
        set feed [driver $net]
        while {$feed ne "" && [is_hold [$feed getInst]]} {
            set chain [linsert $chain 0 [[$feed getInst] getName]]
            set input ""
            foreach iterm [[$feed getInst] getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
            if {$input eq "" || $input eq "NULL"} break
            set feed [driver $input]
        }
        set end_pin [expr {$class eq "port" ? [get_ports $name] : [get_pins $name]}]

        # A logic pin is no end of a check, so the worst hold path through it is taken.
        set through [expr {$class eq "other" ? $end_pin : ""}]
        set launch -
        set capture -
        set launch_object ""
        set capture_object ""
        if {$through eq ""} {
            set path [lindex [find_timing_paths -path_delay min -corner fast -to $end_pin] 0]
        } else {
            set path [lindex [find_timing_paths -path_delay min -corner fast -through $through] 0]
        }
        if {$path ne ""} {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} {
                set launch [get_full_name $start]
                set launch_object $start
            } else {
                set register [get_property $start instance]
                set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
                if {$clock_pin ne ""} {
                    set launch "[[sta::sta_to_db_inst $register] getName]/[get_property $clock_pin lib_pin_name]"
                    set launch_object $clock_pin
                }
            }
            set capture_object [get_property $path endpoint]
            if {[get_property $capture_object is_port]} {
                set capture [get_full_name $capture_object]
            } else {
                set capture "[[sta::sta_to_db_inst [get_property $capture_object instance]] getName]/[get_property $capture_object lib_pin_name]"
            }
        }
        foreach corner {fast slow} {
            set figures {- - - - - -}
            if {$launch_object ne ""} {
                set check [hold_check $corner $launch_object $through $capture_object]
                if {[llength $check]} { set figures $check }
            }
            puts $table [join [concat [list $name $class $master $pin [llength $chain] [join $chain ,] $launch $capture $corner] \
                $figures] \t]
        }
    }
    close $table
    puts "hold_census: [dict size $ends] buffered ends written to $out.final.tsv"
} else {
    # the register pairs of the final database, timed on this estimate
    if {[catch {open $out.final.tsv} listing]} { fail "cannot read $out.final.tsv, run the final stage first" }
    gets $listing
    set table [open $out.$stage.tsv w]
    puts $table "end\tlaunch\tcapture\tcorner\tlaunch_pin\tlaunch_arrival\tcapture_pin\tcapture_arrival\tcrpr\tslack"
    set done {}
    set missing 0
    while {[gets $listing line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields 0]
        set launch [lindex $fields 6]
        set capture [lindex $fields 7]
        if {$launch eq "-" || [dict exists $done $name]} continue
        dict set done $name 1
        set through ""
        if {[lindex $fields 1] eq "other"} { set through [get_pins -quiet $name] }
        set from [get_pins -quiet $launch]
        if {$from eq ""} { set from [get_ports -quiet $launch] }
        set to [get_pins -quiet $capture]
        if {$to eq ""} { set to [get_ports -quiet $capture] }
        foreach corner {fast slow} {
            set figures {- - - - - -}
            if {$from ne "" && $to ne "" && ([lindex $fields 1] ne "other" || $through ne "")} {
                set check [hold_check $corner $from $through $to]
                if {[llength $check]} { set figures $check }
            }
            if {[lindex $figures end] eq "-"} { incr missing }
            puts $table [join [concat [list $name $launch $capture $corner] $figures] \t]
        }
    }
    close $listing
    close $table
    puts "hold_census: [dict size $done] register pairs timed on the $stage estimate, $missing checks without a path"
}
