# Spare cells for the late changes stand beside the store decision, the promotion controller and the register block. Their inputs are tied low but for the flops' clocks, which join the clock of their module. All but the flops are dont_touch, because the clock tree builder stops at a dont_touch flop.
set spare_kinds {SDFHx1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares 0
foreach {module clock} {u_store_buffer clk u_promotion clk u_regs hclk} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "$module.*" [$inst getName]] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { error "spares: no placed cell under $module" }
    set origin_x [expr {[$core xMin] + (int($sum_x / $count) - [$core xMin]) / $site_width * $site_width}]
    set origin_y [expr {[$core yMin] + (int($sum_y / $count) - [$core yMin]) / $row_height * $row_height}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${module}_tie"]
    set low [odb::dbNet_create $block "spare_${module}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation $origin_x $origin_y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set row 1
    foreach {kind number} $spare_kinds {
        set master [$db findMaster $kind]
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${module}_[string tolower [lindex [split $kind _] 0]]_$index"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm $clock] getNet]
                } else {
                    $iterm connect $low
                }
            }
            $inst setLocation [expr {$origin_x + $index * 2 * [$master getWidth]}] [expr {$origin_y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            if {![string match SDF* $kind]} { $inst setDoNotTouch 1 }
            incr spares
        }
        incr row
    }

    # the register block also gets core-clock flops, for a control bit carried into clk
    if {$module eq "u_regs"} {
        set master [$db findMaster SDFHx1_ASAP7_75t_R]
        for {set index 0} {$index < 4} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${module}_clk_sdfhx1_$index"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm clk] getNet]
                } else {
                    $iterm connect $low
                }
            }
            $inst setLocation [expr {$origin_x + $index * 2 * [$master getWidth]}] [expr {$origin_y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr spares
        }
    }
}
puts "spares: $spares cells"
