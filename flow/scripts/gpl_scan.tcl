set start_database $::env(FLOW_BUILD)/gpl/orizaba_chip.odb
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set reports $build/gpl_scan

read_constraints func
check_constraints func

# SCAN CHAINS ON THE GLOBAL PLACEMENT
# CI stitches the chains on the global placement with the scan stage's own procedure and legalizes the
# result, so that its checks read a legal placement ahead of placement repair, which takes most of the
# place stage's time. The flow's scan stage stitches the repaired placement instead; no stage reads this
# database.
source flow/scripts/scan_chains.tcl

# LEGALIZATION AND SUPPLY
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
foreach net {VDD VSS} {
    stop_if {![check_power_grid -net $net]} "cells on $net are not joined to the grid"
}

write_db $build/gpl_scan/$top.odb
