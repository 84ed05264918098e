set start_database $::env(ECO_IN)
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set block [ord::get_db_block]
set reports $build/final
set mode $::env(MODE)
set tag eco_${mode}_$corners
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} { source flow/scripts/transmit_hold.tcl }

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$tag.spef
read_spef $build/final/$tag.spef
report_timing_summary $reports ${tag}_before

# PLACEMENT BEFORE THE ROUND
# Every instance's place and master is kept, so that the nets of cells that the repair adds, resizes or
# moves can be found and routed again afterwards.
proc snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# REPAIR ROUND
# Fill comes out so that new and larger cells find sites, and every wire that touches a changed cell is
# destroyed, since the incremental route keeps wires whose pins moved.
remove_fillers
set before [snapshot]
global_route -start_incremental
set_max_transition 0.75 [current_design]
foreach step $::env(ECO_STEPS) {
    switch $step {
        design { repair_design }
        setup { repair_timing -setup -setup_margin 0.02 -repair_tns 100 }
        hold { repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5 }
        default { stop_if 1 "unknown ECO step $step" }
    }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again; diodes go in before the fill.
check_antennas -report_file $reports/${tag}_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
    detailed_placement
    detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
    check_antennas -report_file $reports/${tag}_antenna.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

write_db $::env(ECO_OUT)
