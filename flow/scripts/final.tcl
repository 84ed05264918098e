set start_database $::env(FINAL_IN)
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set reports $build/final

# CHECKS
check_placement -verbose
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
check_antennas -report_file $reports/antenna.rpt
source flow/scripts/sram_diodes.tcl
report_sram_diodes $reports/sram_diodes.rpt

# SUPPLY PORTS
# A supply port had one pin, on the first of its pads, and the drop analysis feeds a net only at its port's
# pins on pads: VSS dropped 1.67% fed from the north pad alone. Every supply bond pad gets a pin of its
# net's port, so that the grid is fed from all ten core pads.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set bterm [lindex [$net getBTerms] 0]
    set box [$inst getBBox]
    set covered 0
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]} { set covered 1 }
        }
    }
    if {$covered} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70 sg13g2_Filler200
    sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $build/final/$top.v

# The seal ring is drawn over the whole die.
set die [$block getDieArea]
set handle [open $build/final/die_um w]
puts $handle [expr {double([$die xMax] - [$die xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
close $handle

