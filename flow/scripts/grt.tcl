set start_database $::env(FLOW_BUILD)/cts/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set block [ord::get_db_block]
set reports $build/grt
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints func
check_constraints func

# FORWARDED CLOCK OUTPUTS
# Data and forwarded clock leave through the same pad type, but the pad rises slower than it falls: at
# the fast corner a falling data bit reached its pin 0.33 ns before the rising clock. Each transmit data
# and frame pad therefore gets two delay cells at its input, from the 5.3 ns of setup slack that these
# outputs have at the slow corner. This session loads every corner at once, which gives the forwarded
# clocks the slow corner's latency at the fast one too, so repair here leaves the output hold checks out;
# sign-off judges them one corner at a time.
set transmit_pads [get_cells {u_pad_link_tx_data_* u_pad_link_tx_frame u_pad_host_tx_data_* u_pad_host_tx_frame}]
foreach pad $transmit_pads {
    set input [get_pins [get_full_name $pad]/c2p]
    set box [[sta::sta_to_db_inst $pad] getBBox]
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input -buffer_name [get_name $pad]_hold$stage \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
set_false_path -hold -to [get_ports {link_tx_data* link_tx_frame host_tx_data* host_tx_frame}]

# SCAN ENABLE TREE
# scan_en is held by case analysis in every mode, and repair passes a constant net by, which left its
# 6,565 loads on one unbuffered net. It is released for one repair to get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM ANTENNA DIODES
# The SRAM's abstract has no antenna values, so the router cannot see the gates behind its inputs nor
# count its outputs as drivers. Each SRAM input net gets a diode beside the pin, and each gate that an
# SRAM output drives gets one beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode sram_diode_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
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
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $term || ![$load isInputSignal]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
puts "$diodes antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 and Metal3 are derated most, since crowding them slows detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Most of the overflow lies in gcells of no capacity across replay bank 3, which nets between its
# channel and the cells placed behind it cross, and extra iterations only spread it (1,883 after 10,
# 2,399 after 50). The route is kept with it until the floorplan mends that, and the overflow in gcells
# without capacity is reported apart from the overflow in gcells that have tracks.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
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
# Each repair is followed by legalization and the rerouting of the nets that it moved.
estimate_parasitics -global_routing
report_timing_summary $reports before_repair
set_max_transition 0.75 [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
report_timing_summary $reports grt
write_db $build/grt/$top.odb
