set start_database $::env(FLOW_BUILD)/grt/repair_scan_fast.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set block [ord::get_db_block]
set reports $build/grt

set ::clock_tree_built 1
read_constraints func
source flow/scripts/transmit_hold.tcl

# GLOBAL ROUTE AGAIN
# After the hold repairs at the slow and fast corners the design is routed globally again, with the
# layer adjustments of grt.tcl.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route_with_overflow $reports/congestion_final.rpt $reports/overflow_final.rpt

# ELECTRICAL REPAIR ON THE NEW ROUTES
# The new route takes other paths than the one that slew was repaired on: in run 028 the voted copies'
# outputs, which run between the three lane regions, came out of it with up to 1.6 ns of slew.
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
check_antennas -report_file $reports/antenna.rpt

# The report loads both corners, so its fast-corner hold at the transmit port registers carries the
# divided clocks' slow latency (see grt.tcl); the sign-off judges each corner alone.
estimate_parasitics -global_routing
report_timing_summary $reports grt
write_db $build/grt/$top.odb
