read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set minimum 20.0

# LANE REGISTERS
# A register is a cell with a CLK input. The clock tree builder escapes the slash of a kept module in
# the names it touches, so names are compared without backslashes.
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*u_lane)([012])([./].*)$} $name -> prefix lane suffix]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set box [$inst getBBox]
    dict set registers $prefix$suffix $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLOSEST COPIES
# The distance between two copies is the gap between their cell outlines.
set closest 1e9
set closest_name ""
set incomplete {}
dict for {name copies} $registers {
    if {[dict size $copies] != 3} {
        lappend incomplete $name
        continue
    }
    foreach {a b} {0 1 0 2 1 2} {
        lassign [dict get $copies $a] ax0 ay0 ax1 ay1
        lassign [dict get $copies $b] bx0 by0 bx1 by1
        set gap_x [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
        set gap_y [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
        set gap [expr {sqrt(double($gap_x) * $gap_x + double($gap_y) * $gap_y) / $dbu}]
        if {$gap < $closest} {
            set closest $gap
            set closest_name "$name, copies $a and $b"
        }
    }
}

# VERDICT
set passed [expr {[dict size $registers] > 0 && [llength $incomplete] == 0 && $closest >= $minimum}]
if {[dict size $registers] == 0} {
    puts "FAIL  lane_spacing  no register of u_lane0 to u_lane2 in $::env(CHECK_DB)"
} else {
    puts [format "%s  lane_spacing  closest copies %.1f um apart (at least %.0f), %d voted registers, %d without three copies %s" \
        [expr {$passed ? "PASS" : "FAIL"}] $closest $minimum [dict size $registers] [llength $incomplete] \
        [expr {[llength $incomplete] ? [lrange $incomplete 0 3] : "($closest_name)"}]]
}
exit [expr {!$passed}]
