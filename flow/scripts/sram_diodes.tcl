# SRAM ANTENNA DIODES
# OpenROAD's antenna check reads an SRAM's pins from its LEF and sees neither the metal nor the gates
# inside the macro. Measured on the GDS with the macros' own layout, and with a driver or diode counted only
# from the metal that joins it (the strict antenna check, tests/layout/antenna_strict.sh), nets at the
# SRAMs' edges break the rule where check_antennas passes. Each SRAM input net therefore has an
# sg13g2_antennanp beside its pin, and each gate that an SRAM output drives has one beside it. Every input
# is served, clock, tied and BIST pins included, since a new route moves the faults from net to net.
#
# The global-route stage places them before its first route (grt.tcl). Each ECO round places them again
# where its repairs left an SRAM pin or a gate that an SRAM output drives without a diode of its net
# within sram_diode_reach um (a repeater on an SRAM output is such a gate), and routes the nets that gained
# one with the others that it changed. final.tcl reports what is left without. Legalization at the
# global-route stage moves a diode up to 36 um from its pin where cells crowd the SRAM's edge (run 080's
# first attempt: 74 of 1,692 SRAM inputs ended over 30 um, centre to centre, from their diode), which is
# still beside the pin as the router joins it.
set sram_diode_reach 50

proc sram_diode_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# 1 when a diode on net lies within reach (database units, centre to centre, Manhattan) of point. Diodes
# named in skip (a dict) do not count.
proc sram_diode_near {net point reach {skip {}}} {
    lassign $point x y
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        if {[dict exists $skip [[$iterm getInst] getName]]} continue
        lassign [sram_diode_centre [[$iterm getInst] getBBox]] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} { return 1 }
    }
    return 0
}

# The SRAM pins and the gates that SRAM outputs drive, each as {kind description net box group}.
proc sram_diode_sites {} {
    set sites {}
    foreach sram [[ord::get_db_block] getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        foreach term [$sram getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin "[$sram getName]/[[$term getMTerm] getName]"
            if {[$term isInputSignal]} {
                lappend sites [list input "$pin (net [$net getName])" $net [$term getBBox] NULL]
            } elseif {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $term || ![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master isPad] || [string match sg13g2_antenna* [$master getName]]} continue
                    lappend sites [list gate "[$inst getName]/[[$load getMTerm] getName] (net [$net getName],\
                        driven by $pin)" $net [$inst getBBox] [$inst getGroup]]
                }
            }
        }
    }
    return $sites
}

# Places a diode at each site without one within sram_diode_reach, at the lower left corner of the pin
# or gate, for legalization to move beside it. A diode placed by the same call does not count, since
# legalization may take it out of reach of a second pin of its net: in a probe on run 079's global
# placement, 15 SRAM inputs that shared a net with a neighbouring pin ended without a diode within reach,
# and none when each pin got its own. A diode beside a fenced gate joins its fence, since no other cell may
# stand in a fence. Returns the number placed.
proc place_sram_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {$::sram_diode_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set placed [dict create input 0 gate 0]
    set new [dict create]
    foreach site [sram_diode_sites] {
        lassign $site kind description net box group
        if {[sram_diode_near $net [sram_diode_centre $box] $reach $new]} continue
        set name ${prefix}_[dict size $new]
        set inst [odb::dbInst_create $block $master $name]
        dict set new $name 1
        [$inst findITerm A] connect $net
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $inst }
        dict incr placed $kind
    }
    puts "$prefix: [dict get $placed input] diodes placed at SRAM inputs, [dict get $placed gate] at gates that\
        SRAM outputs drive"
    return [expr {[dict get $placed input] + [dict get $placed gate]}]
}

# Writes the sites without a diode within sram_diode_reach to file, with a count of each kind.
proc report_sram_diodes {file} {
    set reach [expr {$::sram_diode_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set counts [dict create input 0 input_bare 0 gate 0 gate_bare 0]
    set bare {}
    foreach site [sram_diode_sites] {
        lassign $site kind description net box group
        dict incr counts $kind
        if {![sram_diode_near $net [sram_diode_centre $box] $reach]} {
            dict incr counts ${kind}_bare
            lappend bare "$kind $description"
        }
    }
    set handle [open $file w]
    puts $handle "SRAM inputs without a diode within $::sram_diode_reach um: [dict get $counts input_bare] of\
        [dict get $counts input]"
    puts $handle "gates that SRAM outputs drive without a diode within $::sram_diode_reach um:\
        [dict get $counts gate_bare] of [dict get $counts gate]"
    foreach line $bare { puts $handle "  $line" }
    close $handle
    puts [exec head -2 $file]
}
