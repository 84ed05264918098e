set start_database $::env(CHECK_DB)
source flow/scripts/setup.tcl

# Each mode is read in a session of its own, since constraints read later would add to the earlier ones.
read_constraints $::env(MODE)
check_constraints $::env(MODE)
