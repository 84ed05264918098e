# The parasitics of one ECO round, at its one corner, in a session of its own that writes no database.
set start_database $::env(ECO_IN)
source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
extract_corner_parasitics $::env(ECO_SPEF)
