proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_NETLIST} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster orizaba_chip]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "no macro orizaba_chip in $::env(VIEWS_LEF)" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "figure size_um %.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]

# PINS
set signal_pins {}
set supply_pins {}
set shapes {}
set layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
    } else {
        lappend signal_pins $name
    }
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
            lappend shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr count
        }
    }
    if {$count == 0} { fail "pin $name has no shape" }
}
puts "figure pins [llength [$master getMTerms]] ([llength $signal_pins] signal, [llength $supply_pins] supply: [join $supply_pins " "])"
puts "figure pin_shapes [llength $shapes] on [join $layers " "]"
if {$layers ne "TopMetal2"} { fail "pin shapes on [join $layers " "], not on TopMetal2 alone" }

# Every port of the netlist is a signal pin, and nothing else is.
set handle [open $::env(VIEWS_NETLIST)]
set ports {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
        if {$high eq ""} {
            lappend ports $port
        } else {
            for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} { lappend ports "$port\[$index\]" }
        }
    }
    if {[regexp {^\s*(wire|sg13g2_)} $line]} break
}
close $handle
set extra [lmap pin $signal_pins { expr {$pin in $ports ? [continue] : $pin} }]
set absent [lmap port $ports { expr {$port in $signal_pins ? [continue] : $port} }]
if {[llength $extra] || [llength $absent]} {
    fail "signal pins and netlist ports differ: [llength $extra] pins not in the netlist ([lrange $extra 0 3]), [llength $absent] ports without pin ([lrange $absent 0 3])"
}
puts "figure netlist_ports [llength $ports], each a pin"

# OBSTRUCTIONS
# Every routing layer is obstructed over the whole occupied box, and TopMetal2 everywhere but at the bond
# pads and the layer's spacing around them.
set boxes [dict create]
foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "figure obstructions on [join [dict keys $boxes] " "]"
if {![dict exists $boxes TopMetal2]} { fail "no obstruction on TopMetal2" }
proc extent {rectangles} {
    set xs {}
    set ys {}
    foreach rectangle $rectangles {
        lappend xs [lindex $rectangle 0] [lindex $rectangle 2]
        lappend ys [lindex $rectangle 1] [lindex $rectangle 3]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc area {rectangles} {
    set total 0
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        incr total [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
    return $total
}
lassign [extent [dict get $boxes TopMetal2]] left bottom right top
set spacing [[[ord::get_db_tech] findLayer TopMetal2] getSpacing]
set openings {}
foreach shape $shapes {
    lassign $shape pin - x0 y0 x1 y1
    foreach box [dict get $boxes TopMetal2] {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} { fail "TopMetal2 obstruction covers pin $pin" }
    }
    lappend openings [list [expr {max($x0 - $spacing, $left)}] [expr {max($y0 - $spacing, $bottom)}] \
        [expr {min($x1 + $spacing, $right)}] [expr {min($y1 + $spacing, $top)}]]
}
set uncovered [expr {($right - $left) * ($top - $bottom) - [area [dict get $boxes TopMetal2]] - [area $openings]}]
if {$uncovered != 0} {
    fail [format "TopMetal2 obstruction and bond pad openings leave %.1f um2 of the box open" [expr {double($uncovered) / $units / $units}]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $boxes $layer]} { fail "no obstruction on $layer" }
    if {[extent [dict get $boxes $layer]] ne [list $left $bottom $right $top] || [area [dict get $boxes $layer]] < ($right - $left) * ($top - $bottom)} {
        fail "the $layer obstruction does not cover the box of the TopMetal2 obstruction"
    }
}
puts [format "figure obstructed box %.3f %.3f %.3f %.3f um, TopMetal2 open only at the %d bond pads" \
    [expr {double($left) / $units}] [expr {double($bottom) / $units}] [expr {double($right) / $units}] [expr {double($top) / $units}] [llength $shapes]]
puts "PASS"
