read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# L AREA
# The notch is the placement blockage that reaches past the core's north-east corner.
set core [$block getCoreArea]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set notch_x 0
set notch_y 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= $core_x1 && [$box yMax] >= $core_y1 && [$box xMin] > [$core xMin] && [$box yMin] > [$core yMin]} {
        set notch_x [$box xMin]
        set notch_y [$box yMin]
    }
}
if {$notch_x == 0 || $notch_y == 0} {
    puts "FAIL  utilization  no notch blockage found in $::env(CHECK_DB)"
    exit 1
}
set notch_width [um [expr {$core_x1 - $notch_x}]]
set notch_height [um [expr {$core_y1 - $notch_y}]]
set l_area [expr {[um [$core dx]] * [um [$core dy]] - $notch_width * $notch_height}]

# CELL AND SRAM AREA
# Fill and decap cells (class CORE SPACER) and taps hold no logic and are left out.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# VERDICT
# The core is sized at the floorplan from the synthesized cells with their scan flops, before any repair
# buffer or clock tree, so that cell area over this L is judged. The final cells are reported beside it.
set target 52.0
set tolerance 1.0
set sizing_report $::env(SIZING_REPORT)
if {![file exists $sizing_report] || ![regexp {cell area (\d+) um2} [read [open $sizing_report]] -> sized_area]} {
    puts "FAIL  utilization  no cell area in $sizing_report"
    exit 1
}
set utilization [expr {100.0 * ($sized_area + $macro_area) / $l_area}]
set final [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set passed [expr {$macros == 6 && $cells > 0 && abs($utilization - $target) <= $tolerance}]
puts [format "%s  utilization  %.1f%% over the L (%.0f +- %.0f) with the %.0f um2 of synthesized cells that sized it; %.1f%% with the final %d cells of %.0f um2; %d SRAMs of %.0f um2, L of %.0f um2 (notch %.1f x %.1f um)" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization $target $tolerance $sized_area $final $cells $cell_area $macros \
    $macro_area $l_area $notch_width $notch_height]
exit [expr {!$passed}]
