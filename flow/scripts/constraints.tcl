set start_database $::env(FLOW_BUILD)/floorplan/orizaba_chip.odb
source flow/scripts/setup.tcl

# Each mode is read in a session of its own, since constraints read later would add to the earlier ones.
read_constraints $::env(MODE)
check_constraints $::env(MODE)
