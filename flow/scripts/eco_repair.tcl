set start_database $::env(ECO_IN)
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
set block [ord::get_db_block]
set reports $build/final
set mode $::env(MODE)
set tag eco_${mode}_[join $corners _]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} { source flow/scripts/transmit_hold.tcl }

# EXTRACTED PARASITICS
source flow/scripts/extract.tcl
extract_corner_parasitics $build/final/$tag.spef
read_spef -reduce $build/final/$tag.spef
report_timing_summary $reports ${tag}_before

# REPAIR ROUND
# Repair works on the extracted parasitics, reduced to one model a net: with the full networks it placed
# 100 hold buffers in 20 minutes. Nets that it adds have none until they are routed. Fill comes out so that
# new and larger cells find sites.
remove_fillers
proc placement_key {inst} { list [[$inst getMaster] getName] {*}[$inst getLocation] }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [placement_key $inst] }
set_max_transition 0.75 [current_design]
foreach step $::env(ECO_STEPS) {
    switch $step {
        design { repair_electrical }
        setup { remove_rebuffer_chains; repair_timing -setup -setup_margin 0.05 -repair_tns 100 }
        hold { repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 }
        noroute {}
        default { stop_if 1 "unknown ECO step $step" }
    }
}

# Only new and resized cells move in legalization: every other placed cell is locked around it, so that
# the paths that repair did not touch keep the placement that their parasitics were extracted on.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [placement_key $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# A round with the step noroute leaves routing to the next round. It takes the wires off every net of a
# new, resized or moved cell, so that the next round extracts the untouched nets from their routes and
# the touched ones without wire, and writes its database. Rounds at the slow and fast corners thus share
# one routing: with both corners in one session the divided transmit clocks take the slow latency up to
# their dividers at the fast corner, and hold repair delays paths that the sign-off finds met.
if {"noroute" in $::env(ECO_STEPS)} {
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [placement_key $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    set unwired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
    }
    puts "[dict size $touched] nets touched, $unwired wires taken off; routing is left to the next round"
    write_db $::env(ECO_OUT)
    exit
}

# ROUTE AGAIN
# Every signal wire is destroyed and the design is routed again from a new global route. Kept wires fail
# both ways here: the router's pin patches at the off-grid SRAM and pad pins read back as non-orthogonal
# wires (DRT-1010), and with those nets destroyed as well, the router took guides for every net and laid
# new wires over the kept ones (739,196 violations after its second pass). Repair inside an incremental
# global route was slower still: 326 hold buffers in 55 minutes.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "$wires wires destroyed"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1

# ANTENNAS
source flow/scripts/antennas.tcl
repair_routed_antennas $fill_cells $reports/${tag}_drc.rpt $reports/${tag}_antenna.rpt
check_placement -verbose
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

write_db $::env(ECO_OUT)
