set start_database $::env(ECO_IN)
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/rail_currents.tcl
source flow/scripts/skew.tcl
set block [ord::get_db_block]
set reports $build/final
set mode $::env(MODE)
set tag $::env(ECO_TAG)

set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "func"} { source flow/scripts/transmit_hold.tcl }

# EXTRACTED PARASITICS
# The round's parasitics come from its own session (eco_extract.tcl): extraction drops the router's patches
# from the database in memory, and this session writes the database after routing only the nets it changed.
read_spef -reduce $::env(ECO_SPEF)
report_timing_summary $reports ${tag}_before

# REPAIR ROUND
# Repair works on the extracted parasitics, reduced to one model a net: with the full networks it placed
# 100 hold buffers in 20 minutes. Nets that it adds have none until they are routed. Fill comes out so that
# new and larger cells find sites. Global routing runs incrementally around the repair.
remove_fillers
proc placement_key {inst} { list [[$inst getMaster] getName] {*}[$inst getLocation] }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [placement_key $inst] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set_max_transition 0.75 [current_design]

# REPEATERS AND CLOCK SINKS (the detours and sramnets steps)
# eco_detours.py read this round's routed wires and wrote the plan: repeaters along long nets that the
# router took round the SRAMs, and registers moved to a leaf clock net that reaches them without one.
proc insert_repeater {name x y pins} {
    set loads {}
    foreach pin $pins {
        set object [sta::find_pin $pin]
        stop_if {$object eq "NULL"} "repeater $name: no pin $pin"
        lappend loads $object
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net \
        -location [list $x $y] -load_pins $loads
}
proc move_clock_sink {pin net_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    stop_if {$inst eq "NULL" || $net eq "NULL"} "clock sink $pin or net $net_name not found"
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $net
    puts "clock sink $pin moved to $net_name"
}

# SIZING AGAINST THE EXTRACTION (the sizeup step)
# Each input pin over its slew limit, and each driver over its capacitance limit, on this round's
# extraction gets its net's driver sized up one step within the driver's equivalent cells, up to three
# steps; replace_cell keeps the net's extracted parasitics, so each step is judged on the routed wires.
# The resizer's electrical repair cannot serve here: a net that it judges loses its parasitics first
# and then counts as repaired unchanged (run 035: 114 of 115 slew violations "repaired" with two cells
# resized; replay bank 3's A_DIN[28] stayed at 0.63 ns, and one step up on its driver gave 0.413 ns).
# Ports and the pads' board-facing pins are left out: the sign-off does not judge their slew. Tried in a session on
# run 034's final database and slow extraction (it sized wire8918 up to sg13g2_buf_8 and left no pin
# over its limit), not yet in a routed round.
proc electrical_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
        # Ports and the pads' pins are the board's side.
        set object [sta::find_pin $pin]
        if {$object eq "NULL"} continue
        set inst [get_cells -quiet -of_objects $object]
        if {[llength $inst] != 1 || [catch {get_property $inst ref_name} master]} continue
        if {[string match sg13g2_IOPad* $master]} continue
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
proc size_up_drivers {} {
    set sized 0
    for {set step 1} {$step <= 3} {incr step} {
        set drivers {}
        foreach name [electrical_violators] {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set inst [get_cells -of_objects $driver]
            if {![string match sg13g2_* [get_property $inst ref_name]] || [string match sg13g2_IOPad* [get_property $inst ref_name]]} continue
            dict set drivers [get_full_name $inst] $inst
        }
        set changed 0
        dict for {name inst} $drivers {
            set cell [get_lib_cells -of_objects $inst]
            set area [get_property $cell area]
            set bigger {}
            set family [regsub {_[0-9]+$} [get_name $cell] ""]
            foreach other [get_lib_cells -quiet */${family}_*] {
                if {![regexp "^${family}_\\d+\$" [get_name $other]] || ![sta::equiv_cells $cell $other]} continue
                if {[get_property $other dont_use]} continue
                set other_area [get_property $other area]
                if {$other_area > $area} { lappend bigger [list $other_area [get_name $other]] }
            }
            if {![llength $bigger]} continue
            set next [lindex [lsort -real -index 0 $bigger] 0 1]
            replace_cell $inst $next
            puts "sizeup: $name [get_property $cell name] -> $next"
            incr changed
        }
        incr sized $changed
        if {!$changed} break
    }
    puts "sizeup: $sized drivers sized up, [llength [electrical_violators]] pins still over their limits"
}

# CLOCK SLEW AT THE SINKS (the clockslew step)
# The sign-off judges the clocks' slew at the registers at the typical corner, to 150 ps, a corner that
# the flow does not load. Run 049's sign-off found 152.9 ps at three host capture FIFO registers (three of
# 6,650 clock pins), whose leaf buffer stood about 400 um east of them; the flow's slow-corner extraction
# read 0.2046 ns where the sign-off read 153.6 ps at the typical corner, a ratio of 1.33. Clock pins over
# this bound (ns) at the slow corner, about 135 ps at the typical one, get a repeater (sg13g2_buf_8) at the
# middle of the pins over it on their leaf net, driving those pins.
set clock_slew_bound 0.18
proc clock_slew_violators {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::clock_slew_bound} { lappend pins $pin }
    }
    return $pins
}
proc repeat_clock_leaves {prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaves [dict create]
    foreach pin [clock_slew_violators] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {leaf pins} $leaves {
        incr index
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net \
            -location [list $x $y] -load_pins $pins
        puts "$prefix: [llength $pins] clock pins of $leaf get a repeater at ([format %.1f $x], [format %.1f $y]) um"
    }
}

# HOLD LEFT BY REPAIR
# Hold repair can leave an endpoint under the margin without a buffer (RSZ-0064): in the scan round of the
# second placement (run 056) it placed none for the shift path into u_core.rxbuf_data[6]'s scan input,
# left at -0.060 ns. Each data pin that it leaves under the round's hold margin gets a delay cell
# (sg13g2_dlygate4sd1_1, about 0.09 ns at the fast corner) at the pin, in up to three passes. Nets that
# are dont_touch (a synchronizer's first stage, see synchold) and ports are left out. In a session on run
# 056's second-round database in the scan mode, one cell took that pin to +0.028 ns.
proc mend_hold {prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::eco_hold_margin] {
            set pin [get_property $path endpoint]
            if {[get_cells -quiet -of_objects $pin] eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net isDoNotTouch]} continue
            lappend pins [list [get_full_name $pin] [get_property $path slack]]
        }
        if {![llength $pins]} break
        foreach pair $pins {
            lassign $pair name slack
            set pin [sta::find_pin $name]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr index
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name ${prefix}_$index \
                -net_name ${prefix}_${index}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -load_pins [list $pin]
            puts "$prefix: $name at [format %.3f $slack] ns gets a delay cell (pass $pass)"
        }
    }
    puts "$prefix: $index delay cells"
}

# Nets that repair changes lose their extracted parasitics and get none in their place (EST-0027: no
# estimate is set up beside the extraction), so repair judges them as bare pins. On run 031 the last
# round's setup repair read +0.051 ns in its session and -0.527 ns once routed and extracted. Each repair
# therefore runs in passes, with the extraction read again between them: nets that kept their names, the
# resized drivers' among them, get their wires back, and only the nets of new buffers stay bare. Pin swaps
# are left out, since they move pins to other nets of the extraction.
set repair_passes 2
# The specification's margins at sign-off are +0.15 ns of setup and +0.05 ns of hold. The rounds repair
# to more, since the nets that a later round routes again move a little.
set eco_setup_margin 0.2
set eco_hold_margin 0.07
proc read_round_parasitics {} {
    read_spef -reduce $::env(ECO_SPEF)
}
# The resizer counts an antenna diode's pin as a load, and the sign-off does not: on run 049's routed
# database place12332 drove eight loads and four diodes, and the resizer's fanout check read 12 against the
# limit of 8 (nine such drivers, none over the limit in the sign-off's electrical check, whose worst was 7).
# Electrical repair then built sg13g2_buf_2 trees under those nets, one of them in the functional reset's
# distribution, and recovery into the host's read registers fell from +1.64 ns to +0.13 ns once routed.
# The diodes come off their nets while electrical repair runs, with the extraction read again so that the
# nets keep their wires, and go back on their nets afterwards; the antenna repair after routing judges
# them again.
proc detach_antenna_diodes {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend detached [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "[llength $detached] antenna diodes taken off their nets for electrical repair"
    return $detached
}
proc attach_antenna_diodes {detached} {
    foreach pair $detached {
        lassign $pair iterm net
        $iterm connect $net
    }
}
# HOLD ACROSS A SYNCHRONIZER ON TWO LEAVES
# A synchronizer's first stage whose hold into its second stage is under the margin, and whose clock pin
# is on another net than the second stage's, moves to the second stage's clock net, so that both stages
# take the same clock edge and hold rests on the first stage's clock-to-output time. The first stage
# samples another clock's data, so no timed path into its data input loses by the move. A net that
# already has eight loads, the kit's fanout limit, takes no more: in run 069 two moves gave a leaf ten,
# and the sign-off's electrical check failed on it. Such a first stage keeps its leaf and gets the
# delay chain of the synchold step instead.
proc join_held_launches {prefix slack_max} {
    set moved 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $slack_max] {
        set endpoint [get_property $path endpoint]
        set net [get_nets -quiet -of_objects $endpoint]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || ![$db_net isDoNotTouch]} continue
        set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
        set capture [get_cells -quiet -of_objects $endpoint]
        if {[llength $launch] != 1 || [llength $capture] != 1} continue
        if {![string match sg13g2_*df* [get_property $launch ref_name]]
            || ![string match sg13g2_*df* [get_property $capture ref_name]]} continue
        set launch_clock [get_pins -quiet -of_objects $launch -filter "is_clock"]
        set capture_clock [get_pins -quiet -of_objects $capture -filter "is_clock"]
        if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} continue
        set launch_net [get_nets -of_objects $launch_clock]
        set capture_net [get_nets -of_objects $capture_clock]
        if {[get_full_name $launch_net] eq [get_full_name $capture_net]} continue
        set db_capture_net [sta::sta_to_db_net $capture_net]
        set loads [expr {[llength [$db_capture_net getITerms]] - 1}]
        if {$loads >= 8} {
            puts "$prefix: [get_full_name $launch_clock] stays on [get_full_name $launch_net]:\
                [get_full_name $capture_net] has $loads loads"
            continue
        }
        set iterm [sta::sta_to_db_pin $launch_clock]
        $iterm disconnect
        $iterm connect $db_capture_net
        puts "$prefix: [get_full_name $launch_clock] from [get_full_name $launch_net] to [get_full_name $capture_net]"
        incr moved
    }
    puts "$prefix: $moved first stages moved to their second stage's clock net"
}

foreach step $::env(ECO_STEPS) {
    switch $step {
        detours - sramnets {
            stop_if {![info exists ::env(ECO_PLAN)] || ![file exists $::env(ECO_PLAN)]} "no $step plan"
            source $::env(ECO_PLAN)
        }
        design {
            for {set pass 1} {$pass <= $repair_passes} {incr pass} {
                set detached [detach_antenna_diodes]
                read_round_parasitics
                repair_electrical
                attach_antenna_diodes $detached
                read_round_parasitics
            }
        }
        setup {
            # Rebuffer chains are taken out before routing only: on a routed database the incremental global
            # route cannot read the nets that removing a buffer joins (GRT-0703 in run 048's first round).
            for {set pass 1} {$pass <= $repair_passes} {incr pass} {
                repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
                read_round_parasitics
                puts "setup pass $pass, on the extraction read again:"
                report_worst_slack -max -digits 3
            }
        }
        hold {
            repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
            mend_hold ${tag}_holdcell
        }
        skew {
            # A register may take up to three chains in one round, each timed on the extraction read
            # again, while its own outputs keep the spare: run 065's host credit registers
            # (u_host.granted) missed setup by 0.92 ns at the place stage, more than the tree's, the
            # global route's and one chain a round make up.
            for {set pass 1} {$pass <= 3} {incr pass} {
                set leaves [failing_captures $eco_setup_margin]
                if {[dict size $leaves] == 0} break
                delay_captures skew $leaves
                read_round_parasitics
            }
        }
        synchold {
            # A first stage under another leaf than its second stage first moves to the second stage's
            # leaf, and then takes up to three chains in one round, each timed on the extraction read again.
            # In run 067 the host beat FIFO's read-pointer synchronizer stood under leaves 0.47 ns apart at
            # the fast corner, and one chain in each of two rounds left hold into the second stage at
            # -0.094 ns; in run 068 five chains met hold, and took that first stage's clock 0.519 ns from
            # the mean of the host receive port registers at the slow corner, over the specification's
            # 0.5 ns of port skew.
            join_held_launches ${tag}_synchjoin $eco_hold_margin
            read_round_parasitics
            for {set pass 1} {$pass <= 3} {incr pass} {
                if {[dict size [held_launches $eco_hold_margin]] == 0} break
                delay_held_launches ${tag}_synchold$pass $eco_hold_margin
                read_round_parasitics
            }
        }
        sizeup { size_up_drivers }
        clockslew { repeat_clock_leaves ${tag}_clockslew; read_round_parasitics }
        rails { spread_rail_currents }
        default { stop_if 1 "unknown ECO step $step" }
    }
}

# SRAM ANTENNA DIODES (sram_diodes.tcl): where the round's repairs left an SRAM pin, or a gate that an SRAM
# output drives, without a diode beside it, one is placed; the nets that gain one are routed with the
# others that the round changed.
source flow/scripts/sram_diodes.tcl
place_sram_diodes ${tag}_sram_diode

# Only new and resized cells move in legalization: every other placed cell is locked around it, so that
# the paths that repair did not touch keep their placement and their wires.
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

# ROUTE THE CHANGED NETS
# A net is changed when a cell on it is new, resized or moved, or when its pin count changed (a removed
# buffer joins two nets). Its wire comes off, and only such nets are routed again, globally and in detail.
# Until run 030 every round routed the whole design again from a new global route, and the new routes
# undid the repair: run 030's last round left setup at -1.13 ns (nominal extraction) where it had been
# repaired on the routes before. Routing only the changed nets, as probed on run 030's final database,
# took that to -0.33 ns with 0 routing violations in 17 minutes of detailed routing.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [placement_key $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
puts "[dict size $touched] nets changed, $unwired wires taken off"
global_route -end_incremental -allow_congestion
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
