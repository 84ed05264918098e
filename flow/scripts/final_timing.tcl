set start_database $::env(FLOW_BUILD)/final/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set reports $build/final

set ::clock_tree_built 1
read_constraints func

# TIMING ON EXTRACTED PARASITICS
# One corner a session, as sign-off times it.
source flow/scripts/extract.tcl
extract_corner_parasitics $build/final/${top}_$corners.spef
read_spef $build/final/${top}_$corners.spef
report_timing_summary $reports final_$corners
report_clock_latency_summary $reports/latency_$corners.rpt
