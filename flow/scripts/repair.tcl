set start_database $::env(REPAIR_IN)
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/rail_currents.tcl
set reports $build/$::env(REPAIR_STAGE)
set mode $::env(MODE)
# Hold is repaired to 0.05 ns unless the stage asks for another margin (HOLD_MARGIN, ns).
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]

set ::clock_tree_built 1
read_constraints $mode
check_constraints $mode
if {$mode eq "func"} { source flow/scripts/transmit_hold.tcl }

# REPAIR
# One mode at one corner. In scan, the reset bypass takes rst_n straight to every register within the
# 7.5 ns bound, a path that the functional mode does not time, and hold buffers for the shift paths go at
# the scan inputs.
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
if {$::env(REPAIR_STAGE) eq "grt"} { allow_sram_hold }

if {"setup" in $::env(REPAIR_STEPS)} { remove_rebuffer_chains }

foreach step $::env(REPAIR_STEPS) {
    switch $step {
        design { repair_electrical }
        setup { repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 }
        hold { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 }
        rails {
            # The clock nets' wires are estimates here: on run 045 the rail section end that read 119.6 uA on
            # the routed database read 75.0 uA on the clock tree stage's estimates, so half the limit is kept.
            set_rail_budget 0.5
            spread_rail_currents
        }
        default { stop_if 1 "unknown repair step $step" }
    }
}
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

estimate_parasitics -placement
report_timing_summary $reports ${mode}_$corners
write_db $::env(REPAIR_OUT)
