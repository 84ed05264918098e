set start_database $::env(FLOW_BUILD)/grt/orizaba_chip.odb
source flow/scripts/setup.tcl
set reports $build/route

# PORT PINS
# place_io_terminals gives each pad port a second pin, a 3 um strip on the pad cell beside its bond
# pad, and the detailed router takes one pin a port (DRT-0302). The bond pad's pin, the larger, is kept.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2} continue
    set areas [lmap pin $pins {
        set area 0
        foreach box [$pin getBoxes] { set area [expr {$area + double([$box getDX]) * [$box getDY]}] }
        set area
    }]
    set keep [lindex $pins [lindex [lsort -real -decreasing -indices $areas] 0]]
    foreach pin $pins {
        if {$pin ne $keep} { odb::dbBPin_destroy $pin }
    }
}

# FILL CELLS
# Plain fill only: the kit's decap cells can break M1.b. Fill placed before detailed routing routes clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals route on Metal2 to Metal5, and reach the cells' pins on Metal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# Repaired in rounds with the fill taken out (antennas.tcl).
source flow/scripts/antennas.tcl
repair_routed_antennas $fill_cells $reports/route_drc.rpt $reports/antenna.rpt

write_db $build/route/$top.odb
