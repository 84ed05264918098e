set start_database $::env(FLOW_BUILD)/floorplan/orizaba_chip.odb
source flow/scripts/setup.tcl

# CONSTRAINTS
# Placement is driven by the functional mode; the scan and BIST modes are checked in sessions of their own.
read_constraints func
check_constraints func

# SYNCHRONIZERS
# A synchronizer's first stage drives its second stage alone, and repair may not buffer that net: run 049's
# place stage put a wire buffer between the stages of u_host_ready_sync, which takes the pair's resolution
# time and left the scan stage no second stage to pair with the first.
set synchronized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.(u_\w*sync\w*|u_\w*reset)\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} continue
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr synchronized
}
stop_if {$synchronized == 0} "no synchronizer first stages found"
puts "$synchronized synchronizer first-stage nets kept from repair"

# GLOBAL PLACEMENT
# The placer charges every placement blockage to every region, so the notch's blockage would leave the
# voted lanes' regions no room. It is lifted for global placement and put back after it; the notch has
# no rows, so no cell can land there meanwhile.
set block [ord::get_db_block]
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
# Timing-driven placement repairs and rebuffers the netlist at its two default overflows (0.64 and 0.20)
# to weight the critical nets, and keeps the buffers and sizes, so that the place stage starts from buffers
# placed with their loads. The abort in OpenSTA's required-time search (RequiredCmp::requiredsSave) that
# kept this mode off on the first placements does not occur with OpenROAD 26Q2 (run 047).
global_placement -density $::env(GPL_DENSITY) -routability_driven -timing_driven -keep_resize_below_overflow 1.0 \
    -pad_left 1 -pad_right 1
foreach box $blockages { odb::dbBlockage_create $block {*}$box }
# The host credit registers, fixed by the floorplan, may move from here on.
foreach name [host_credit_registers] { [$block findInst $name] setPlacementStatus PLACED }

# SPARE CELLS
# Clusters of spare cells for metal-only ECOs are put among the placed cells, and the legalization of the
# place stage, or of CI's stitching, moves them onto free sites. The spare flops are stitched like any other.
source flow/scripts/spare_cells.tcl

# SUPPLY
# The buffers kept from timing-driven placement have no supply connections until they are joined here.
# Whether the rails reach the grid is checked once the placement is legal.
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

write_db $build/gpl/$top.odb
