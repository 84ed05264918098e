set start_database $::env(FLOW_BUILD)/route/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set block [ord::get_db_block]
set reports $build/final
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints func

# ECO EDITS
# Edits on the routed database for the last violations go here, each followed by the incremental
# routing below. The list is empty while sign-off finds nothing for them to mend.
set eco_nets {}

if {[llength $eco_nets]} {
    remove_fillers
    global_route -start_incremental
    foreach net $eco_nets { odb::dbWire_destroy [[$block findNet $net] getWire] }
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $reports/route_drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# CHECKS
check_placement -verbose
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
check_antennas -report_file $reports/antenna.rpt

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

