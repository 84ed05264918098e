set top orizaba_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_THREADS)

# PHYSICAL VIEWS
if {[info exists start_database]} {
    read_db $start_database
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
}

# TIMING VIEWS
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, meant as 64 fF, which stops the resizer.
# The flow reads a copy with 0.064 pF, the last load of the pin's tables.
# A session that repairs timing loads one corner (CORNERS): with several loaded, a divided clock gets the
# slow corner's latency up to its divider at the fast one too, and hold repair chases misses that do not exist.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typ fast"}]
define_corners {*}$corners
file mkdir $build/views
foreach {corner cells pads memory} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
    if {$corner ni $corners} continue
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    set sram RM_IHPSG13_1P_256x64_c2_bm_bist_$memory.lib
    set handle [open $platform/lib/$sram]
    set view [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} [read $handle]]
    close $handle
    set handle [open $build/views/$sram w]
    puts -nonewline $handle $view
    close $handle
    read_liberty -corner $corner $build/views/$sram
}

# NETLIST
if {![info exists start_database]} {
    read_verilog $build/synth/$top.v
    link_design $top
}

# PARASITIC ESTIMATES
source $platform/setRC.tcl
# The platform's file gives each cut 2 ohms (0.4 and 0.22 on the top vias), and set_layer_rc writes that
# into the technology, which extraction then reads. The technology LEF gives 20 ohms a cut for Via1 to
# Via4, 4 for TopVia1 and 2.2 for TopVia2, and sign-off extracts with those: on run 025's routed database
# the worst setup path read -1.66 ns on the flow's extraction and -2.31 ns on sign-off's. Estimates and
# extraction here take the LEF's values.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# The sign-off scales the extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast one
# (extract.tcl), and the estimates take the same factors. At nominal capacitance every repair before
# routing aimed short: run 041's routed database read -1.015 ns of setup before its first ECO round.
set handle [open $platform/setRC.tcl]
set platform_rc [read $handle]
close $handle
foreach corner $corners {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    foreach {line command kind name ohms farads} [regexp -all -inline -line \
        {^(set_layer_rc|set_wire_rc) -(layer|signal|clock) ?(\S*) -resistance (\S+) -capacitance (\S+)$} $platform_rc] {
        set capacitance [expr {$farads * $factor}]
        if {$command eq "set_layer_rc"} {
            set_layer_rc -corner $corner -layer $name -resistance $ohms -capacitance $capacitance
        } else {
            set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance $capacitance
        }
    }
}

# ELECTRICAL REPAIR
# Repair keeps this share (%) of the slew and capacitance limits in hand, since estimates understate the
# routed wires: run 025 missed the slew limit at 97 pins and the capacitance limit at 17 at sign-off.
# Splitting nets over 600 um as well (repair_design -max_wire_length) added 1,078 buffers at global route
# in run 027 and 569 long wires were still found there; it is left out.
set electrical_margin 20
# Repair builds fanout trees and drives long wires with the smallest buffer it may use. In run 044 the worst
# path before the ECO rounds ran through five sg13g2_buf_1 of one fanout tree (0.43 to 0.57 ns each), so
# buf_1 is left to the flow's own scripts, which place it by name.
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Setup is repaired to this margin (ns) after the tree and at global route, where run 025 read -0.63 ns
# against -1.66 once extracted.
set setup_margin 0.15
proc repair_electrical {} {
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
}

# CHECKS
# Each check prints its findings and stops the stage, so that make keeps no database from a failed run.
proc stop_if {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        exit 1
    }
}

# HOLD AT THE SRAM DATA INPUTS BEFORE ROUTING
# The routes take the SRAMs' last clock wires round the column, and their clocks arrive later than the
# placement estimates say: in run 049 the data inputs' hold, repaired at the global-route stage to 0.1 ns on
# those estimates, read -0.243 ns at the slow corner and -0.106 ns at the fast corner once routed and
# extracted (replay bank 1's A_DIN[50], whose clock pin's last wire carried 0.22 pF). The global-route
# stage's hold repairs therefore ask this much more (ns) at the SRAMs' clock pins, on top of the
# constraints' hold uncertainty; the sign-off's own uncertainty is unchanged.
set sram_hold_allowance 0.3
proc allow_sram_hold {} {
    set constraints [read [open flow/constraints/orizaba_common.sdc]]
    stop_if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} $constraints -> uncertainty]} \
        "no hold uncertainty in the common constraints"
    set pins [get_pins -quiet *u_sram/A_CLK]
    stop_if {[llength $pins] != 6} "[llength $pins] SRAM clock pins found, not 6"
    set_clock_uncertainty -hold [expr {$uncertainty + $::sram_hold_allowance}] $pins
    puts "SRAM clock pins: hold uncertainty [expr {$uncertainty + $::sram_hold_allowance}] ns for repair"
}

# HOST CREDIT REGISTERS
# The host credit counter's registers, which the floorplan places beside the grant compare and global
# placement then frees.
proc host_credit_registers {} {
    set names [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] \
        {^u_core\.u_host\.(granted|u_credit\.(outstanding|take_holdoff))\\?\[\d+\\?\]\$}]
    stop_if {[llength $names] != 13} "[llength $names] host credit registers found, not 13"
    return $names
}

proc read_constraints {mode} {
    tee -quiet -variable messages [list read_sdc flow/constraints/orizaba_$mode.sdc]
    puts $messages
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $messages]
    stop_if {$unmatched > 0} "$unmatched warnings while reading the $mode constraints (a name that matches nothing)"
}

proc check_constraints {mode} {
    # Ports without a delay are left to signoff's port checks: the reset, the status outputs and, in scan,
    # the receive clock pins are bounded or unused on purpose. A forwarded clock's port is its clock's source.
    # The multiple-clock check is left out, since it ignores the case analysis on the test clock muxes.
    tee -quiet -variable findings {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set items {}
    foreach line [split $findings "\n"] {
        if {[regexp {^\s+(\S+)} $line -> item] && $item ni $sources} { lappend items $item }
    }
    puts $findings
    stop_if {[llength $items]} "check_setup finds [llength $items] unconstrained or unclocked items in $mode mode"
}

proc unconnected_supply_pins {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                lappend missing "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $missing
}
