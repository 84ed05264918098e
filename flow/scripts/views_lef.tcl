read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top [$block getName]
set output $::env(VIEWS_LEF)
set scratch $::env(VIEWS_SCRATCH)

# ABSTRACT
# The tool's abstract takes each port's shapes as the database holds them (on the global route database
# also a 3 um strip where the bond pad meets its pad cell, and on the routed one a single bond pad for each
# supply port), and its TopMetal2 obstruction covers every bond pad. Each pin is rewritten as the bond pads
# on its net, and they are cut out of the TopMetal2 obstruction.
write_abstract_lef -bloat_occupied_layers $scratch/${top}_abstract.lef

# BOND PADS
set units [$block getDefUnits]
set pads [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        puts "ERROR: bond pad [$inst getName] is not on a port"
        exit 1
    }
    set box [$inst getBBox]
    dict lappend pads [[lindex [$net getBTerms] 0] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
    if {![dict exists $pads [$bterm getName]]} {
        puts "ERROR: port [$bterm getName] has no bond pad"
        exit 1
    }
}

# Each bond pad is cut out of the TopMetal2 obstruction with the layer's spacing around it.
set layer [[ord::get_db_tech] findLayer TopMetal2]
set spacing [$layer getSpacing]
set openings {}
dict for {port boxes} $pads {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend openings [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
}

proc microns {values} {
    set text {}
    foreach value $values { lappend text [format %.3f [expr {double($value) / $::units}]] }
    return [join $text " "]
}

# REWRITE
set handle [open $scratch/${top}_abstract.lef]
set lines [split [read $handle] "\n"]
close $handle
set result {}
set pin ""
set in_port 0
set in_obstruction 0
set obstruction_layer ""
set obstructed {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        lappend result $line
        continue
    }
    if {$pin ne "" && [regexp {^    PORT$} $line]} {
        set in_port 1
        continue
    }
    if {$in_port} {
        if {[regexp {^    END$} $line]} { set in_port 0 }
        continue
    }
    if {$pin ne "" && $line eq "  END $pin"} {
        foreach box [dict get $pads $pin] {
            lappend result "    PORT" "      LAYER TopMetal2 ;" "        RECT  [microns $box] ;" "    END"
        }
        lappend result $line
        set pin ""
        continue
    }
    if {$line eq "  OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^    LAYER (\S+) ;$} $line -> obstruction_layer]} {
        lappend result $line
        if {$obstruction_layer eq "TopMetal2"} { set insert_at [llength $result] }
        continue
    }
    if {$in_obstruction && $obstruction_layer eq "TopMetal2" && [regexp {^\s+RECT\s+(.*) ;$} $line -> coordinates]} {
        lappend obstructed [lmap value $coordinates { expr {round($value * $units)} }]
        continue
    }
    if {$in_obstruction && $line eq "  END"} {
        set in_obstruction 0
        if {[llength $obstructed] != 1} {
            puts "ERROR: expected one TopMetal2 obstruction from write_abstract_lef -bloat_occupied_layers"
            exit 1
        }

        # The obstruction less the openings, cut in horizontal bands at every opening edge, then merged upwards.
        lassign [lindex $obstructed 0] left bottom right top_edge
        set edges [list $bottom $top_edge]
        foreach opening $openings {
            foreach y [lmap index {1 3} { lindex $opening $index }] {
                if {$y > $bottom && $y < $top_edge} { lappend edges $y }
            }
        }
        set edges [lsort -integer -unique $edges]
        set open_spans [dict create]
        set rectangles {}
        foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
            set cuts {}
            foreach opening $openings {
                lassign $opening x0 oy0 x1 oy1
                if {$oy0 <= $y0 && $oy1 >= $y1} { lappend cuts [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]] }
            }
            set x $left
            set spans {}
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut x0 x1
                if {$x0 > $x} { lappend spans [list $x $x0] }
                set x [expr {max($x, $x1)}]
            }
            if {$x < $right} { lappend spans [list $x $right] }
            set continued [dict create]
            foreach span $spans {
                if {[dict exists $open_spans $span] && [lindex [dict get $open_spans $span] 1] == $y0} {
                    dict set continued $span [list [lindex [dict get $open_spans $span] 0] $y1]
                } else {
                    dict set continued $span [list $y0 $y1]
                }
            }
            dict for {span ys} $open_spans {
                if {![dict exists $continued $span]} { lappend rectangles [list {*}$span {*}$ys] }
            }
            set open_spans $continued
        }
        dict for {span ys} $open_spans { lappend rectangles [list {*}$span {*}$ys] }
        foreach rectangle [lsort -integer -index 2 $rectangles] {
            lassign $rectangle x0 x1 y0 y1
            set result [linsert $result $insert_at "     RECT  [microns [list $x0 $y0 $x1 $y1]] ;"]
            incr insert_at
        }
    }
    lappend result $line
}

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "wrote $output: [dict size $pads] pins, [llength $openings] bond pads, [llength $rectangles] TopMetal2 obstruction rectangles"
