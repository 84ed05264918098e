set start_database $::env(FLOW_BUILD)/cts/tree.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set reports $build/cts
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SCAN MODE
# The scan mode is repaired in a session of its own, with the tree built. Its reset bypass takes rst_n
# straight to every register within the 7.5 ns bound, a path that the functional mode does not time,
# so its drivers are repaired here. Hold buffers for the shift paths go at the scan inputs and leave the
# functional paths alone.
set ::clock_tree_built 1
read_constraints scan
check_constraints scan
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

estimate_parasitics -placement
report_timing_summary $reports scan
write_db $build/cts/$top.odb
