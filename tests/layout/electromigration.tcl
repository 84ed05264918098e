read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
set failures {}

# LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a metal and in mA per cut on a via layer, as the
# SG13G2 Process Specification gives it in section 2.15, Maximum Current Densities, for 11 years at
# 105 C. The kit gives no figure at 125 C, where the specification's limit holds, so the LEF figures are
# derated by Black's equation with a current exponent of 2 and an activation energy of 0.9 eV, the upper
# end for aluminium-copper lines, which gives 0.50 of the 105 C figure.
set boltzmann 8.617e-5
set derating [expr {exp(0.9 / (2 * $boltzmann) * (1.0 / 398.15 - 1.0 / 378.15))}]
set load_factor 1.25
set share [expr {0.7 * $derating}]
set limits {}
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
        set layer ""
    } elseif {[regexp {^\s*DCCURRENTDENSITY\M} $line]} {
        if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*(#.*)?$} $line -> value]
            || ![string is double -strict $value]} {
            lappend failures "unparsed limit in $tech_lef: [string trim $line]"
            continue
        }
        dict set limits $layer $value
    }
}
close $handle
if {[dict size $limits] == 0} { lappend failures "no DCCURRENTDENSITY in $tech_lef" }

# SHAPES AND VIAS OF EACH NET
# Shapes and vias are kept in bins of 10 um. A node belongs to every shape that holds it, and a segment
# takes the width of the narrower of its two ends, each end that of the widest shape that holds it.
# Nodes sit on shape edges and are written to 0.1 nm, so a shape holds a node up to 5 nm outside it.
set bin [expr {10 * $dbu}]
set tolerance [expr {round(0.005 * $dbu)}]
set via_reach [expr {10 * $dbu}]

proc orient_point {orient x y} {
    switch $orient {
        R0 { list $x $y }
        R90 { list [expr {-$y}] $x }
        R180 { list [expr {-$x}] [expr {-$y}] }
        R270 { list $y [expr {-$x}] }
        MY { list [expr {-$x}] $y }
        MX { list $x [expr {-$y}] }
        MXR90 { list $y $x }
        MYR90 { list [expr {-$y}] [expr {-$x}] }
    }
}

proc add_to_bins {table key x0 y0 x1 y1 item} {
    global bin tolerance
    upvar $table bins
    for {set i [expr {($x0 - $tolerance) / $bin}]} {$i <= ($x1 + $tolerance) / $bin} {incr i} {
        for {set j [expr {($y0 - $tolerance) / $bin}]} {$j <= ($y1 + $tolerance) / $bin} {incr j} {
            dict lappend bins $key,$i,$j $item
        }
    }
}

# Rectangles of one layer that overlap or abut end to end with the same extent across are one piece of
# metal, so they are joined before a width is taken. The pad ring's supply bus is drawn as one rectangle
# per pad and filler, some only 1 um long, and each supply pad's 3 um landing strip continues its bond
# pad. A joined rectangle counts as a cell pin only if all its parts are.
proc join_along {rectangles axis} {
    set groups {}
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1 kind
        if {$axis eq "x"} {
            dict lappend groups $y0,$y1 [list $x0 $x1 $kind]
        } else {
            dict lappend groups $x0,$x1 [list $y0 $y1 $kind]
        }
    }
    set joined {}
    dict for {across runs} $groups {
        lassign [split $across ,] low high
        set current {}
        foreach run [lsort -integer -index 0 $runs] {
            lassign $run start end kind
            if {[llength $current] && $start <= [lindex $current 1]} {
                lassign $current first last part
                set current [list $first [expr {max($last, $end)}] [expr {$part eq "cell" && $kind eq "cell" ? "cell" : "metal"}]]
                continue
            }
            if {[llength $current]} { lappend joined [along_to_rectangle $axis $current $low $high] }
            set current $run
        }
        lappend joined [along_to_rectangle $axis $current $low $high]
    }
    return $joined
}

proc along_to_rectangle {axis run low high} {
    lassign $run first last kind
    if {$axis eq "x"} { return [list $first $low $last $high $kind] }
    return [list $low $first $high $last $kind]
}

proc index_net {net} {
    global shapes vias via_cuts dbu bin
    set shapes {}
    set vias {}
    set via_cuts {}
    set rectangles {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set cut ""
                set cuts 0
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getType] eq "CUT"} {
                        set cut [[$part getTechLayer] getName]
                        incr cuts
                    }
                }
                set id [dict size $via_cuts]
                dict set via_cuts $id [list $cut $cuts [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
                add_to_bins vias $cut $x0 $y0 $x1 $y1 [list $x0 $y0 $x1 $y1 $id]
            } else {
                dict lappend rectangles [[$box getTechLayer] getName] [list $x0 $y0 $x1 $y1 metal]
            }
        }
    }

    # Pins of cells, SRAMs, pads and bond pads on the net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set orient [$inst getOrient]
        set kind [expr {[[$inst getMaster] getType] eq "CORE" ? "cell" : "metal"}]
        lassign [$inst getOrigin] origin_x origin_y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lassign [orient_point $orient [$box xMin] [$box yMin]] ax ay
                lassign [orient_point $orient [$box xMax] [$box yMax]] bx by
                set x0 [expr {min($ax, $bx) + $origin_x}]
                set y0 [expr {min($ay, $by) + $origin_y}]
                set x1 [expr {max($ax, $bx) + $origin_x}]
                set y1 [expr {max($ay, $by) + $origin_y}]
                dict lappend rectangles [$layer getName] [list $x0 $y0 $x1 $y1 $kind]
            }
        }
    }

    # A standard cell's supply finger lies across its rail, and the drop model strings the rail's nodes
    # through the finger's centre, so the rail current between them is judged on the rail under the finger.
    dict for {layer parts} $rectangles {
        set joined [join_along [join_along $parts x] y]
        set wide {}
        foreach rectangle $joined {
            lassign $rectangle x0 y0 x1 y1 kind
            if {$kind ne "cell"} { add_to_bins wide $layer $x0 $y0 $x1 $y1 $rectangle }
        }
        foreach rectangle $joined {
            lassign $rectangle x0 y0 x1 y1 kind
            set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
            if {$kind eq "cell"} {
                for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
                    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                        if {![dict exists $wide $layer,$i,$j]} continue
                        foreach rail [dict get $wide $layer,$i,$j] {
                            lassign $rail rx0 ry0 rx1 ry1
                            if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
                                set width [expr {max($width, min($rx1 - $rx0, $ry1 - $ry0) / double($dbu))}]
                            }
                        }
                    }
                }
            }
            add_to_bins shapes $layer $x0 $y0 $x1 $y1 [list $x0 $y0 $x1 $y1 $width]
        }
    }
}

proc node_width {layer x y} {
    global shapes bin tolerance
    set key $layer,[expr {$x / $bin}],[expr {$y / $bin}]
    if {![dict exists $shapes $key]} { return 0 }
    set widest 0
    foreach shape [dict get $shapes $key] {
        lassign $shape x0 y0 x1 y1 width
        if {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
            set widest [expr {max($widest, $width)}]
        }
    }
    return $widest
}

proc distance_to {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
    expr {hypot($dx, $dy)}
}

# A via's two nodes lie on or beside its array, often a few um off it, so the nearest array of that cut
# layer within 10 um is taken.
proc nearest_via {cut ax ay bx by} {
    global vias bin via_reach
    set best ""
    set best_distance $via_reach
    set keys {}
    foreach {x y} [list $ax $ay $bx $by] {
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                dict set keys $cut,[expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
            }
        }
    }
    foreach key [dict keys $keys] {
        if {![dict exists $vias $key]} continue
        foreach via [dict get $vias $key] {
            set distance [expr {[distance_to $via $ax $ay] + [distance_to $via $bx $by]}]
            if {$distance <= $best_distance} {
                set best_distance $distance
                set best [lindex $via 4]
            }
        }
    }
    return $best
}

# ELEMENT CLASSES
# Each segment (at its midpoint) and each via array (at its centre) is also counted in a class by its place:
# on a pad strap, the special wire from a supply pad to its ring rail, with its vias; inside a pad cell or
# bond pad, or elsewhere outside the ring; between the core box and the ring's outer edge (the core ring and its joints to the straps); or inside the core box, where
# Metal1 holds the cells' rails, Metal2 to Metal5 the SRAMs' pins and grid, TopMetal1 and TopMetal2 the
# straps, and every cut layer the via stacks.
set core [$block getCoreArea]
set ring_box {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$ring_box eq ""} {
                set ring_box $corners
            } else {
                lassign $ring_box rx0 ry0 rx1 ry1
                lassign $corners bx0 by0 bx1 by1
                set ring_box [list [expr {min($rx0, $bx0)}] [expr {min($ry0, $by0)}] [expr {max($rx1, $bx1)}] [expr {max($ry1, $by1)}]]
            }
        }
    }
}
if {$ring_box eq ""} { lappend failures "no core ring (shapes of type RING) on VDD or VSS" }
# A pad strap is a special wire with a stripe that reaches outside the ring; its vias are in the same wire.
set strap_boxes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $ring_box eq ""} continue
    lassign $ring_box rx0 ry0 rx1 ry1
    foreach swire [$net getSWires] {
        set boxes {}
        set outside 0
        foreach box [$swire getWires] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"
                && ([$box xMin] < $rx0 || [$box yMin] < $ry0 || [$box xMax] > $rx1 || [$box yMax] > $ry1)} {
                set outside 1
            }
        }
        if {$outside} { lappend strap_boxes {*}$boxes }
    }
}
set pad_boxes {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] || [string match COVER* $type]} {
        set box [$inst getBBox]
        lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc element_class {layer x y} {
    global core ring_box pad_boxes strap_boxes tech
    foreach box $strap_boxes {
        if {[inside $box $x $y]} { return "pad straps and their vias" }
    }
    foreach box $pad_boxes {
        if {[inside $box $x $y]} { return "pad cells and bond pads" }
    }
    if {$ring_box ne "" && ![inside $ring_box $x $y]} { return "pad cells and bond pads" }
    if {![inside [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $x $y]} { return "core ring and its joints" }
    if {[[$tech findLayer $layer] getType] eq "CUT"} { return "via stacks in the core" }
    switch $layer {
        Metal1 { return "cell rails (Metal1)" }
        TopMetal1 - TopMetal2 { return "core straps (TopMetal1, TopMetal2)" }
        default { return "SRAM pins and grid (Metal2 to Metal5)" }
    }
}

# CURRENTS
# Every segment is judged alone. The rows of one via array are summed and divided among its cuts.
set columns {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location} {Node1 Y location} Current}
set worst {}
set over {}
set judged {}
set class_worst {}
set class_judged {}
proc judge {layer ratio where x y} {
    global worst over judged class_worst class_judged
    dict incr judged $layer
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio $where]
    }
    if {$ratio > 1.0} { dict incr over $layer }
    set class [element_class $layer $x $y]
    dict incr class_judged $class
    if {![dict exists $class_worst $class] || $ratio > [lindex [dict get $class_worst $class] 0]} {
        dict set class_worst $class [list $ratio $where]
    }
}

# Both core rails are required, and any other net that the drop analysis wrote is judged too.
set ir_dir $::env(IR_DIR)
set nets {VDD VSS}
foreach path [lsort [glob -nocomplain $ir_dir/*.current.csv]] {
    set name [file rootname [file rootname [file tail $path]]]
    if {$name ni $nets} { lappend nets $name }
}
foreach name $nets {
    set net [$block findNet $name]
    set path $ir_dir/$name.current.csv
    if {$net eq "NULL"} {
        lappend failures "no net $name in $::env(CHECK_DB)"
        continue
    }
    if {![file readable $path]} {
        lappend failures "no current file $path"
        continue
    }
    index_net $net
    set via_current {}
    set unparsed 0
    set unplaced 0
    set rows 0
    set handle [open $path]
    set header [lmap field [split [gets $handle] ,] { string trim $field }]
    if {$header ne $columns} {
        lappend failures "$path has the columns '[join $header ,]', not '[join $columns ,]'"
        close $handle
        continue
    }
    while {[gets $handle line] >= 0} {
        set fields [lmap field [split $line ,] { string trim $field }]
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        if {[llength $fields] != 7 || ![dict exists $limits $layer0] || ![dict exists $limits $layer1]
            || ![string is double -strict $x0] || ![string is double -strict $y0] || ![string is double -strict $x1]
            || ![string is double -strict $y1] || ![string is double -strict $current]} {
            if {$unparsed < 3} { lappend failures "unparsed line in $path: $line" }
            incr unparsed
            continue
        }
        incr rows
        set ax [expr {round($x0 * $dbu)}]
        set ay [expr {round($y0 * $dbu)}]
        set bx [expr {round($x1 * $dbu)}]
        set by [expr {round($y1 * $dbu)}]
        set milliamps [expr {abs($current) * 1000.0}]
        set where "$name $layer0 ($x0, $y0) to ($x1, $y1)"

        if {$layer0 eq $layer1} {
            set width [expr {min([node_width $layer0 $ax $ay], [node_width $layer0 $bx $by])}]
            if {$width <= 0} {
                if {$unplaced < 3} { lappend failures "no shape of $name holds the segment $where" }
                incr unplaced
                continue
            }
            judge $layer0 [expr {$load_factor * $milliamps / ($share * [dict get $limits $layer0] * $width)}] $where \
                [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
        } else {
            set level0 [[$tech findLayer $layer0] getRoutingLevel]
            set level1 [[$tech findLayer $layer1] getRoutingLevel]
            set lower [$tech findLayer [expr {$level0 < $level1 ? $layer0 : $layer1}]]
            set via ""
            if {abs($level0 - $level1) == 1} {
                set cut [[$lower getUpperLayer] getName]
                set via [nearest_via $cut $ax $ay $bx $by]
            }
            if {$via eq ""} {
                if {$unplaced < 3} { lappend failures "no via array of $name for the row $where" }
                incr unplaced
                continue
            }
            dict set via_current $via [expr {[dict exists $via_current $via] ? [dict get $via_current $via] + $milliamps : $milliamps}]
        }
    }
    close $handle

    dict for {via milliamps} $via_current {
        lassign [dict get $via_cuts $via] cut cuts x y
        if {![dict exists $limits $cut] || $cuts == 0} {
            lappend failures "no limit or no cuts for the $cut array at ($x, $y)"
            continue
        }
        judge $cut [expr {$load_factor * $milliamps / $cuts / ($share * [dict get $limits $cut])}] \
            [format "%s %s array of %d cuts at (%.2f, %.2f)" $name $cut $cuts $x $y] \
            [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    if {$rows == 0} { lappend failures "$path holds no segment" }
    if {$unparsed} { lappend failures "$unparsed unparsed lines in $path" }
    if {$unplaced} { lappend failures "$unplaced rows of $path not found in the layout" }
    puts [format "%s: %d rows, %d via arrays" $name $rows [dict size $via_current]]
}

# REPORT
puts [format "%-10s %9s %8s %6s  %s" layer judged worst over "worst place"]
set total_over 0
set top_ratio 0
set top_layer ""
foreach layer [dict keys $limits] {
    if {![dict exists $judged $layer]} continue
    lassign [dict get $worst $layer] ratio where
    set count [expr {[dict exists $over $layer] ? [dict get $over $layer] : 0}]
    incr total_over $count
    if {$ratio > $top_ratio} {
        set top_ratio $ratio
        set top_layer $layer
    }
    puts [format "%-10s %9d %8.3f %6d  %s" $layer [dict get $judged $layer] $ratio $count $where]
}
puts ""
puts [format "%-38s %9s %8s  %s" "element class" judged worst "worst place"]
foreach class {"cell rails (Metal1)" "via stacks in the core" "SRAM pins and grid (Metal2 to Metal5)"
    "core straps (TopMetal1, TopMetal2)" "core ring and its joints" "pad straps and their vias" "pad cells and bond pads"} {
    if {![dict exists $class_judged $class]} {
        puts [format "%-38s %9d %8s  %s" $class 0 - "no segment or via"]
        continue
    }
    lassign [dict get $class_worst $class] ratio where
    puts [format "%-38s %9d %8.3f  %s" $class [dict get $class_judged $class] $ratio $where]
}
puts [format "ratio: 1.25 times the current over 70%% of the limit at 125 C (%.3f of the technology LEF's 105 C limit)" $derating]

foreach failure $failures { puts "ERROR $failure" }
set passed [expr {[llength $failures] == 0 && $total_over == 0 && [dict size $judged] > 0}]
puts [format "%s  electromigration  worst %.3f of 70%% of the 125 C limit at 1.25 times the current (%s), %d segments or vias over, %d errors%s" \
    [expr {$passed ? "PASS" : "FAIL"}] $top_ratio $top_layer $total_over [llength $failures] \
    [expr {[llength $failures] ? " ([lindex $failures 0])" : ""}]]
exit [expr {!$passed}]
