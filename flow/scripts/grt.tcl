set start_database $::env(FLOW_BUILD)/cts/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
set block [ord::get_db_block]
set reports $build/grt
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints func
check_constraints func

source flow/scripts/transmit_hold.tcl

# SRAM ANTENNA DIODES
# Each SRAM input net gets a diode beside the pin, and each gate that an SRAM output drives gets one
# beside it. They were added in the belief that the SRAM's abstract has no antenna values; its LEF does
# give them (a gate area of 0.20 um2 on Metal2 at each input, a diffusion area at each output). They stay,
# since every routed run so far was built with them, until a run without them is judged.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
# A diode beside a fenced gate joins its fence, since no other cell may stand in a fence.
proc add_diode {net x y group} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode sram_diode_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    incr diodes
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {[$term isInputSignal]} {
            set box [$term getBBox]
            add_diode $net [$box xMin] [$box yMin] NULL
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $term || ![$load isInputSignal]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin] [[$load getInst] getGroup]
            }
        }
    }
}
puts "$diodes antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement -verbose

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
# Metal2 and Metal3 are derated most, since crowding them slows detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set overflow {pin 0 tracks 0}
foreach {match capacity amount} [regexp -all -inline {capacity:(\d+) usage:\d+ overflow:(\d+)} [read [open $reports/congestion.rpt]]] {
    dict incr overflow [expr {$capacity == 0 ? "pin" : "tracks"}] $amount
}
set handle [open $reports/overflow.rpt w]
puts $handle "overflow in gcells without capacity: [dict get $overflow pin]"
puts $handle "overflow in gcells with tracks: [dict get $overflow tracks]"
close $handle
puts [read [open $reports/overflow.rpt]]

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
# On global-route parasitics every hold buffer started a new global route of its nets with congestion
# iterations (FastRouteCore::run under RepairHold::makeHoldDelay), and the fast corner's 705 endpoints
# had not finished in 70 minutes. Hold is repaired on placement estimates, which understate the wires.
# The incremental route does not know the nets of those buffers, and legalizing under it crashed in
# GlobalRouter::addDirtyNet, so the design is routed globally again afterwards. The margin of 0.1 ns
# covers what the estimates leave out: run 025 repaired to 0.05 and missed by 0.17 ns at the fast corner
# once extracted.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
detailed_placement
check_placement -verbose
write_db $build/grt/repair_slow.odb
