set start_database $::env(VIEWS_DB)
source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
extract_corner_parasitics $::env(VIEWS_SPEF)
stop_if {![file exists $::env(VIEWS_SPEF)]} "extraction wrote no parasitics to $::env(VIEWS_SPEF)"
