set start_database $::env(FLOW_BUILD)/place/orizaba_chip.odb
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set reports $build/scan

read_constraints func
check_constraints func

source flow/scripts/scan_chains.tcl

# LEGALIZATION AND REPAIR
# The scan inputs run from the receive pads across the core, so the new nets are repaired for slew.
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_electrical
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

write_db $build/scan/$top.odb
