set start_database $::env(FLOW_BUILD)/cts/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/skew.tcl
set block [ord::get_db_block]
set reports $build/grt

set ::clock_tree_built 1
read_constraints func
check_constraints func

source flow/scripts/transmit_hold.tcl

# SRAM ANTENNA DIODES (sram_diodes.tcl), before the first global route so that every route reaches them.
source flow/scripts/sram_diodes.tcl
place_sram_diodes sram_diode
global_connect
detailed_placement
check_placement -verbose
report_sram_diodes $reports/sram_diodes.rpt

# SRAM METAL5
# An SRAM blocks Metal1 to Metal4 over its whole outline, and its macro grid draws Metal5 VDD and VSS
# stripes right across it. Global routing still let nets cross a bank north to south there, and the
# detailed router then crossed a stripe with a wrong-way Metal5 segment: one short with VDD or VSS over
# replay bank 3 in runs 028 and 029. Metal5 is blocked for signals over each SRAM's outline, so that
# nets pass a bank round its ends.
set sram_blockages 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr sram_blockages
}
puts "Metal5 blocked for signals over $sram_blockages SRAMs"

# GLOBAL ROUTE
# Metal2 is derated most, since crowding it slows detailed routing most. Metal3 carries the SRAM channels'
# nets east to their mouths, and at a derating of 0.5 the channel between replay banks 2 and 3 overflowed
# by one to four tracks a gcell near its ends (run 045: 10 without capacity, 78 on tracks). At 0.3 the
# same clock-tree database routed with no overflow.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route_with_overflow $reports/congestion.rpt $reports/overflow.rpt

# REPAIR ON GLOBAL ROUTES
# Each repair is followed by legalization and the rerouting of the nets that it moved. This session loads
# the slow corner alone; hold at the fast corner is repaired in a session of its own (repair.tcl), and the
# design is then routed globally again (grt_route.tcl). With both corners in one session the divided
# transmit clocks took the slow latency up to their dividers at the fast corner too: in run 028 hold repair
# then put 2.3 ns of delay cells on the functional reset synchronizer's output and in the reset tree, for
# removal misses at the transmit port registers that the sign-off, one corner at a time, does not see,
# and recovery into the host serializer missed by 0.81 ns.
estimate_parasitics -global_routing
report_timing_summary $reports before_repair
set_max_transition 0.75 [current_design]
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
remove_rebuffer_chains
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100

# USEFUL SKEW ON GLOBAL ROUTES
# The tree is balanced on its builder's own wire model, and the global routes take some of its branches
# round the SRAM column: in run 045 the decoder's output registers were clocked 0.62 ns after the scrub
# capture registers that they launch into. Registers that setup repair leaves under the margin, with a
# nanosecond to spare after them, are clocked later here, where those routes are seen.
# The registers are chosen on the global routes, and the buffers go in on placement estimates, since with
# the routes as the parasitics' source every inserted buffer started an incremental global route of its
# own (over ten minutes for 34 registers). The design is then routed globally again.
set late_captures [failing_captures $::setup_margin]
estimate_parasitics -placement
delay_captures grt_skew $late_captures
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
# On global-route parasitics every hold buffer started a new global route of its nets with congestion
# iterations (FastRouteCore::run under RepairHold::makeHoldDelay), and the fast corner's 705 endpoints
# had not finished in 70 minutes. Hold is repaired on placement estimates, which understate the wires.
# The incremental route does not know the nets of those buffers, and legalizing under it crashed in
# GlobalRouter::addDirtyNet, so the design is routed globally again afterwards. The margin of 0.1 ns
# covers what the estimates leave out: run 025 repaired to 0.05 and missed by 0.17 ns at the fast corner
# once extracted.
estimate_parasitics -placement
allow_sram_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
detailed_placement
check_placement -verbose
write_db $build/grt/repair_slow.odb
