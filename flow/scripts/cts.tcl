set start_database $::env(FLOW_BUILD)/scan/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set reports $build/cts
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

read_constraints func
check_constraints func

# CLOCK TREE
# The plan, by root:
#   core_clk pad      every core flop, the six SRAMs (A_CLK and A_BIST_CLK), both dividers, and the
#                     test clock muxes' core_clk inputs;
#   link_rx_clk pad   through u_link_rx_clock_mux, the link capture flops;
#   host_rx_clk pad   through u_host_rx_clock_mux, the host capture flops;
#   dividers          through u_link_tx_clock_mux and u_host_tx_clock_mux, the transmit port registers.
# The kit's fanout limit of 8 binds clock nets too, so leaves are clustered by eight at most. The trunk
# from the core_clk pad is buffered every 200 um; at 100 um the register tree was 16 levels deep. Trees
# keep the default rules, since repair after the tree stops with ODB-0445 on the non-default ones.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none -repair_clock_nets -dont_use_dummy_load
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that every clock is propagated.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# SRAM CLOCKS
# The tree builder gives the SRAMs a short tree of their own, well ahead of the registers. Each SRAM
# clock pin (A_CLK and A_BIST_CLK, on leaves of their own) gets the shortest delay cells until it is
# within 0.6 ns ahead of the registers' mean arrival at the slow corner, where the port budgets count
# from. It is left ahead because the read takes 5.6 ns at the slow corner, and because the routed SRAM
# clock nets came out 0.9 ns later than placement estimated when the pins were brought within 0.25 ns.
set core_pins [lsearch -all -inline -glob [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {get_full_name $pin}] */CLK]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {get_property [get_pins $pin] arrival_max_rise}]] / [llength $core_pins]}]
set handle [open $reports/sram_clocks.rpt w]
puts $handle [format "core_clk register mean arrival at slow %.3f ns over %d registers" $mean [llength $core_pins]]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach name {A_CLK A_BIST_CLK} {
        set clock [get_pins [get_full_name $sram]/$name]
        set before [get_property $clock arrival_max_rise]
        set added 0
        while {$mean - [get_property $clock arrival_max_rise] > 0.6 && $added < 16} {
            set box [[sta::sta_to_db_inst $sram] getBBox]
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $clock \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name [get_name $sram]_${name}_delay$added
            incr added
        }
        puts $handle [format "%s: %.3f ns, %d delay cells, %.3f ns" [get_full_name $clock] $before $added \
            [get_property $clock arrival_max_rise]]
    }
}
close $handle
puts [read [open $reports/sram_clocks.rpt]]
detailed_placement
report_clock_latency_summary $reports/latency_before_repair.rpt

# FORWARDED CLOCK OUTPUTS
# Data and forwarded clock leave through the same pad type, but the pad rises slower than it falls: at
# the fast corner a falling data bit reached its pin 0.33 ns before the rising clock. Each transmit data
# and frame pad therefore gets two delay cells at its input, from the 5.3 ns of setup slack that these
# outputs have at the slow corner.
set transmit_pads [get_cells {u_pad_link_tx_data_* u_pad_link_tx_frame u_pad_host_tx_data_* u_pad_host_tx_frame}]
foreach pad $transmit_pads {
    set input [get_pins [get_full_name $pad]/c2p]
    set box [[sta::sta_to_db_inst $pad] getBBox]
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input -buffer_name [get_name $pad]_hold$stage \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
source flow/scripts/transmit_hold.tcl

# SCAN ENABLE TREE
# scan_en is held by case analysis in every mode, and repair passes a constant net by, which left its
# 6,565 loads on one unbuffered net. It is released for one repair to get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# REPAIR
# This session loads the slow corner only: setup, and the SRAM data inputs' hold (about 1 ns at the slow
# corner). Hold at the fast corner and the scan mode follow in sessions of their own.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

estimate_parasitics -placement
report_timing_summary $reports func_tree
write_db $build/cts/tree.odb
