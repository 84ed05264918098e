set start_database $::env(FLOW_BUILD)/scan/orizaba_chip.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/skew.tcl
set reports $build/cts

read_constraints func
check_constraints func

# RECEIVE LOCKUP LATCHES, AHEAD OF THE TREE
# A lockup latch launched from a receive domain is a sink of that domain's clock net, but the scan stage
# puts it beside the flop that it feeds, anywhere on the die. In run 069 seven such latches, as far off
# as (1308, 378) um, widened the host receive tree's sink region from the capture cluster by its pads to
# (382, 380)-(1309, 1677) um. The tree builder put that tree's root and the host test clock mux south
# of receive bank 1, 1,376 um of wire from the average sink, and one branch ran round the bank: the two
# stages of the host beat FIFO's read-pointer synchronizer were clocked 0.47 ns apart at the fast corner,
# and in the scan mode the FIFO's chain heads came 1.56 ns after the core registers' mean (1.5 allowed).
# Such a latch moves beside its launching flop before the tree is built, with its reset tie cell, so that
# the tree sees only the receive cluster; the step after the tree hangs it on a leaf.
set block [ord::get_db_block]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc launching_flop {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {[$source findITerm CLK] ne "NULL"} { return $source }
        if {![string match sg13g2_buf* [[$source getMaster] getName]]} { return "" }
        set net [[$source findITerm A] getNet]
    }
    return ""
}
set early_latches 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set flop [launching_flop $latch]
    stop_if {$flop eq ""} "no launching flop found for [$latch getName]"
    if {![string match *_rx_clock [[[$flop findITerm CLK] getNet] getName]]} continue
    set flop_box [$flop getBBox]
    $latch setLocation [$flop_box xMin] [$flop_box yMin]
    set tie [$block findInst [$latch getName]_tie]
    stop_if {$tie eq "NULL"} "no reset tie cell for [$latch getName]"
    $tie setLocation [$flop_box xMin] [$flop_box yMin]
    incr early_latches
}
puts "$early_latches lockup latches of receive domains moved beside their launching flops"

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

# WIDE CLOCK DRIVERS
# The tree builder buffers a tree's levels only every 200 um, so a tree whose sinks lie close together
# gets a root that drives every branch: in run 071 the link receive tree's sinks, in 240 x 90 um, gave its
# root 16 loads (at most 8), which the sign-off's electrical check failed in every mode and corner. A
# tree's driver with more than eight loads keeps at most eight: its loads are split, in order along the
# longer side of their box, into the fewest groups of eight or less, and each group gets a buffer of the
# driver's own cell at the group's centre, so that every group is one buffer deeper. A group's net and
# buffer take the driver net's index and tree with the group's number between them.
set split_drivers 0
foreach net [$block getNets] {
    if {![regexp {^clknet_((?:leaf_)?[\d_]+)_(.*)$} [$net getName] -> index tree]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    if {[llength $loads] <= 8} continue
    stop_if {[llength $loads] > 64} "[$net getName] has [llength $loads] loads, more than two levels of eight"
    set xs [lmap term $loads {lindex [centre [$term getInst]] 0}]
    set ys [lmap term $loads {lindex [centre [$term getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap term $loads {list $term [lindex [centre [$term getInst]] $axis]}]]
    set groups [expr {([llength $loads] + 7) / 8}]
    set master [[$driver getInst] getMaster]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $loads] / $groups}]
        set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
        set members [lmap pair [lrange $ordered $first $last] {lindex $pair 0}]
        set name clknet_${index}_${group}_$tree
        stop_if {[$block findNet $name] ne "NULL"} "a net named $name is already there"
        set buffer [odb::dbInst_create $block $master clkbuf_${index}_${group}_$tree]
        set group_net [odb::dbNet_create $block $name]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach term $members {
            lassign [centre [$term getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $term disconnect
            $term connect $group_net
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "[$net getName]: [llength $loads] loads split over $groups buffers of [$master getName]"
    incr split_drivers
}
puts "$split_drivers clock drivers split to eight loads or less"
global_connect

# STRAY CLOCK SINKS
# The tree builder can hang a register on a branch buffer far from it: a replay read register was driven
# from 770 um away and saw 1.7 ns of clock slew once routed. A register more than 200 um from its clock
# driver moves to the nearest clock net of its own tree that has fewer than eight sinks.
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_(?:leaf_)?[\d_]+_(.*)$} [$net getName] -> tree]} {
        dict lappend leaves $tree [list $net {*}[centre [[$net getFirstOutput] getInst]]]
    }
}
set limit [expr {200 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
# The clock net of a tree, with at most eight sinks, nearest to a point: its net and distance, or an
# empty net.
proc nearest_leaf {tree x y} {
    global leaves
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $tree] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance && [llength [$leaf_net getITerms]] <= 8} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    list $best $best_distance
}
set strays 0
foreach net [$block getNets] {
    if {![regexp {^clknet_(?:leaf_)?[\d_]+_(.*)$} [$net getName] -> tree]} continue
    lassign [centre [[$net getFirstOutput] getInst]] x y
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} continue
        lassign [centre $inst] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) <= $limit} continue
        lassign [nearest_leaf $tree $sink_x $sink_y] best best_distance
        stop_if {$best eq ""} "no leaf of $tree has room for [$inst getName]"
        puts [format "stray clock sink %s moves from %s to %s, %.0f um away" [$inst getName] [$net getName] \
            [$best getName] [expr {$best_distance / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
        $term disconnect
        $term connect $best
        incr strays
    }
}
puts "$strays stray clock sinks moved"

# CORE CLOCK TRUNK
# The tree builder starts at the core_clk pad's core output, and that pad drove the wire to both root
# buffers alone: in run 029, 580 fF (512 allowed) with 1.64 ns of slew (1.2 allowed) at the slow corner,
# and 1.21 ns through the register tree's root buffer. The pad stands south of the SRAM column, whose
# banks no signal may cross, so the wire runs round the column's east end. Two buf_16 split it: one at
# the placeable point nearest the pad, and one at the placeable point nearest halfway from there to the
# root buffers, each reached from the one before by an L-shaped path that crosses no SRAM and no routing
# blockage. A point is placeable when it lies on a row, 10 um clear of every SRAM, blockage and fence.
# In the first try of run 030, without the path rule, the first buffer went to the channel north of
# replay bank 0, 270 um from the pad as the crow flies but 1.2 mm round the bank.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
set keepouts $obstacles
foreach region [$block getRegions] { lappend keepouts {*}[$region getBoundaries] }
# Whether a horizontal or vertical segment crosses an obstacle.
proc segment_blocked {xa ya xb yb} {
    global obstacles
    set x0 [expr {min($xa, $xb)}]
    set x1 [expr {max($xa, $xb)}]
    set y0 [expr {min($ya, $yb)}]
    set y1 [expr {max($ya, $yb)}]
    foreach box $obstacles {
        if {$x1 >= [$box xMin] && $x0 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} { return 1 }
    }
    return 0
}
proc path_clear {xa ya xb yb} {
    expr {(![segment_blocked $xa $ya $xa $yb] && ![segment_blocked $xa $yb $xb $yb])
        || (![segment_blocked $xa $ya $xb $ya] && ![segment_blocked $xb $ya $xb $yb])}
}
# The placeable point nearest (x, y) that an L-shaped path reaches from (from_x, from_y).
proc nearest_placeable {x y from_x from_y} {
    global block keepouts dbu
    set clear [expr {10 * $dbu}]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        for {set row_x [$box xMin]} {$row_x < [$box xMax]} {incr row_x [expr {20 * $dbu}]} {
            set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$distance >= $best_distance} continue
            set free 1
            foreach keepout $keepouts {
                if {$row_x > [$keepout xMin] - $clear && $row_x < [$keepout xMax] + $clear
                    && $row_y > [$keepout yMin] - $clear && $row_y < [$keepout yMax] + $clear} {
                    set free 0
                    break
                }
            }
            if {$free && [path_clear $from_x $from_y $row_x $row_y]} {
                set best [list $row_x $row_y]
                set best_distance $distance
            }
        }
    }
    stop_if {$best eq ""} "no placeable point reachable from ($from_x, $from_y)"
    return $best
}
set pad_output [[$block findInst u_pad_core_clk] findITerm p2c]
stop_if {$pad_output eq "NULL"} "no core_clk pad"
set roots {}
set root_x 0
set root_y 0
foreach term [[$pad_output getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lappend roots [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    lassign [centre [$term getInst]] x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
}
stop_if {![llength $roots]} "the core_clk pad drives no root buffer"
set root_x [expr {$root_x / [llength $roots]}]
set root_y [expr {$root_y / [llength $roots]}]
lassign [centre [$pad_output getInst]] pad_x pad_y
lassign [nearest_placeable $pad_x $pad_y $pad_x $pad_y] near_x near_y
lassign [nearest_placeable [expr {($near_x + $root_x) / 2}] [expr {($near_y + $root_y) / 2}] $near_x $near_y] half_x half_y
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $roots -buffer_name core_clk_trunk \
    -location [list [expr {double($half_x) / $dbu}] [expr {double($half_y) / $dbu}]]
set trunk [[[[sta::sta_to_db_pin [lindex $roots 0]] getNet] getFirstOutput] getInst]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$trunk getName]/A] -buffer_name core_clk_pad_drive \
    -location [list [expr {double($near_x) / $dbu}] [expr {double($near_y) / $dbu}]]
puts [format "core_clk trunk: pad at (%.0f, %.0f) um, buffers at (%.0f, %.0f) and (%.0f, %.0f), roots' centre (%.0f, %.0f)" \
    {*}[lmap value [list $pad_x $pad_y $near_x $near_y $half_x $half_y $root_x $root_y] {expr {double($value) / $dbu}}]]

# LOCKUP LATCHES
# A lockup latch takes the clock net of the flop that launches into it, as it was before the tree, and
# stands beside the flop that it feeds. The tree builder hangs such latches on inner nets of the receive
# trees, far from the receive registers' leaves: in run 025 four of them sat behind a repair buffer 800 um
# away with 290 ps of clock slew, where 150 are allowed. Each latch takes the nearest leaf, with room, of
# its launching flop's tree. A latch launched from a receive tree stands beside its launching flop since
# the step ahead of the tree, as that tree's leaves lie by the receive pads; its output carries the
# shift data to the flop that it feeds, a path between asynchronous clocks in the functional mode. A
# latch launched from the core tree stays beside the flop that it feeds: moved beside the launching
# flop, the latches ahead of the transmit port registers left a half-cycle path from the latch into the
# port register's scan input, which missed setup by 1.26 ns on global routes in run 027.
set moved_latches 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set flop [launching_flop $latch]
    stop_if {$flop eq ""} "no launching flop found for [$latch getName]"
    set clock_net [[$flop findITerm CLK] getNet]
    stop_if {![regexp {^clknet_(?:leaf_)?[\d_]+_(.*)$} [$clock_net getName] -> tree]} \
        "[$flop getName], which launches into [$latch getName], is on [$clock_net getName], not a tree's net"
    lassign [centre $latch] sink_x sink_y
    lassign [nearest_leaf $tree $sink_x $sink_y] best best_distance
    stop_if {$best eq ""} "no leaf of $tree has room for [$latch getName]"
    set gate [$latch findITerm GATE_N]
    puts [format "lockup latch %s moves from %s to %s, %.0f um away" [$latch getName] [[$gate getNet] getName] \
        [$best getName] [expr {$best_distance / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    $gate disconnect
    $gate connect $best
    incr moved_latches
}
puts "$moved_latches lockup latches moved to leaves of their launching trees"

# TEST CLOCK TAPS
# In scan the receive domains take core_clk through their test clock muxes, which the tree builder hangs
# on leaves of the macro tree. Behind the receive tree that left the receive port registers 2.4 ns after
# the core registers' mean at the slow corner, where 1.5 ns is allowed. Each receive mux takes core_clk
# from the nearest second-level buffer of the register tree instead, about 1.8 ns after the pad.
foreach interface {link host} {
    set mux [$block findInst u_core.u_clocks.u_${interface}_rx_clock_mux.u_mux]
    stop_if {$mux eq "NULL"} "no test clock mux for ${interface}_rx_clk"
    lassign [centre $mux] x y
    set best ""
    set best_distance 1e18
    foreach buffer [$block getInsts] {
        if {![regexp {^clkbuf_2_\d+_\d+_core_clk_core_regs$} [$buffer getName]]} continue
        lassign [centre $buffer] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    stop_if {$best eq ""} "no second-level buffer of the core register tree"
    set tap [$mux findITerm A1]
    $tap disconnect
    $tap connect [[$best findITerm X] getNet]
    puts [format "%s takes core_clk from %s, %.0f um away" [$mux getName] [$best getName] \
        [expr {$best_distance / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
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
# The cells stand at the pin: in run 025 they stood at the SRAM's corner, up to 400 um from A_CLK, and
# the last dlygate4sd1_1 drove 120 fF with 1.01 ns of slew at the pin, which raised the SRAM's hold
# time to 1.25 ns at the slow corner. Ahead of them each pin gets a buf_8 of its own beside its tree
# leaf, to drive the wire to the SRAM alone: in run 027 one leaf drove 0.339 pF of wire to four SRAM
# clock pins, and A_CLK arrived 0.8 ns later once routed than placement had estimated.
set core_pins [lsearch -all -inline -glob [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {get_full_name $pin}] */CLK]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $core_pins {get_property [get_pins $pin] arrival_max_rise}]] / [llength $core_pins]}]
set handle [open $reports/sram_clocks.rpt w]
puts $handle [format "core_clk register mean arrival at slow %.3f ns over %d registers" $mean [llength $core_pins]]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach name {A_CLK A_BIST_CLK} {
        set clock [get_pins [get_full_name $sram]/$name]
        set before [get_property $clock arrival_max_rise]
        set added 0
        set box [[[sta::sta_to_db_inst $sram] findITerm $name] getBBox]
        set leaf [[[[[sta::sta_to_db_inst $sram] findITerm $name] getNet] getFirstOutput] getInst]
        set leaf_box [$leaf getBBox]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $clock \
            -location [list [ord::dbu_to_microns [$leaf_box xMin]] [ord::dbu_to_microns [$leaf_box yMin]]] \
            -buffer_name [get_name $sram]_${name}_drive
        while {$mean - [get_property $clock arrival_max_rise] > 0.6 && $added < 16} {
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

# RECEIVE PORT REGISTERS
# A receive interface's budget counts from its port registers' mean arrival, and each must lie within
# 0.5 ns of it. Run 021's host port registers spread 0.70 ns from their mean at the slow corner. Each port
# register (the capture registers and the chain heads that take a receive pin as scan input) that is more
# than 0.25 ns ahead of the latest gets delay cells on its clock pin.
proc port_registers {interface} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${interface}_rx_(data|frame)" [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
    set registers {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                if {[$term getIoType] eq "OUTPUT"} continue
                set master [[$term getInst] getMaster]
                if {[$master findMTerm CLK] ne "NULL"} {
                    if {[[$term getMTerm] getName] in {D SCD}} { dict set registers [[$term getInst] getName] 1 }
                } elseif {[regexp {^sg13g2_(IOPad|buf|dlygate)} [$master getName]]} {
                    foreach output [[$term getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    lmap name [dict keys $registers] {get_pins $name/CLK}
}

set handle [open $reports/port_clocks.rpt w]
set delays 0
foreach interface {link host} {
    set clock_pins [port_registers $interface]
    set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    puts $handle [format "%s_rx_clk: %d port registers, latest %.3f ns at slow" $interface [llength $clock_pins] $latest]
    foreach pin $clock_pins {
        set before [get_property $pin arrival_max_rise]
        set added 0
        while {$latest - [get_property $pin arrival_max_rise] > 0.25 && $added < 8} {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name port_clock_delay$delays \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            incr added
            incr delays
        }
        puts $handle [format "  %s: %.3f ns, %d delay cells, %.3f ns" [get_full_name $pin] $before $added \
            [get_property $pin arrival_max_rise]]
    }
}
close $handle
puts [read [open $reports/port_clocks.rpt]]
detailed_placement
report_clock_latency_summary $reports/latency_before_repair.rpt

# FORWARDED CLOCK OUTPUTS
# Data and forwarded clock leave through the same pad type, but the pad rises slower than it falls: at
# the fast corner a falling data bit reached its pin 0.33 ns before the rising clock. Each transmit data
# and frame pad therefore gets delay cells at its input, from the 5.3 ns of setup slack that these outputs
# have at the slow corner. With two, run 025 still missed output hold at host_tx_data[4] by 0.20 ns at
# the fast corner (3 of 18 outputs), so there are three.
set transmit_pads [get_cells {u_pad_link_tx_data_* u_pad_link_tx_frame u_pad_host_tx_data_* u_pad_host_tx_frame}]
foreach pad $transmit_pads {
    set input [get_pins [get_full_name $pad]/c2p]
    set box [[sta::sta_to_db_inst $pad] getBBox]
    foreach stage {0 1 2} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input -buffer_name [get_name $pad]_hold$stage \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
source flow/scripts/transmit_hold.tcl

# MODE PIN TREES
# The mode pins are held by case analysis in every mode, and repair passes a constant net by, which left
# scan_en's 6,565 loads on one unbuffered net, and in run 025 test_mode's 88 loads on its pad's output
# (2.93 ns of slew at the slow corner). They are released for one repair to get their buffer trees.
set mode_pins {scan_en 0 test_mode 0 bist_mode 0}
dict for {port value} $mode_pins { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_electrical
dict for {port value} $mode_pins { set_case_analysis $value [get_ports $port] }

# VOTED COPY OUTPUTS
# Each lane's copy register drives the voters of all three lanes, whose fences stand 49 um apart, so
# that a copy's output runs up to 400 um to the farthest lane. Repair does not buffer these nets
# (RSZ-0075, makeBufferedNet failed, on the copy registers in run 029), and in run 029 the copy2[6]
# register drove 0.42 pF with 1.35 ns of slew, the worst setup path at sign-off (-0.92 ns). Each copy
# output gets a buf_4 of its own for each other lane, in its own lane's fence beside the register, that
# drives that lane's loads alone. A buffer serves one copy only, so an upset in it is an upset of that
# copy, which the other two outvote.
set copy_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set copy_buffers 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match lane* [$group getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set remote [dict create]
    foreach term [[$output getNet] getITerms] {
        set load_group [[$term getInst] getGroup]
        if {[$term isInputSignal] && $load_group ne "NULL" && $load_group ne $group
            && [string match lane* [$load_group getName]]} {
            dict lappend remote [$load_group getName] $term
        }
    }
    set box [$inst getBBox]
    dict for {lane terms} $remote {
        set buffer [odb::dbInst_create $block $copy_buffer copy_drive_$copy_buffers]
        set net [odb::dbNet_create $block copy_drive_net_$copy_buffers]
        [$buffer findITerm A] connect [$output getNet]
        [$buffer findITerm X] connect $net
        foreach term $terms {
            $term disconnect
            $term connect $net
        }
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        incr copy_buffers
    }
}
puts "$copy_buffers buffers on voted copy outputs to other lanes"
global_connect
detailed_placement

# REPAIR
# This session loads the slow corner only: setup, and the SRAM data inputs' hold (about 1 ns at the slow
# corner). Hold at the fast corner and the scan mode follow in sessions of their own. Registers that
# setup repair leaves under the margin, with a nanosecond to spare after them, are clocked later
# (skew.tcl), and setup is repaired again on the new clocks.
repair_electrical
remove_rebuffer_chains
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
delay_failing_captures tree_skew $::setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"

estimate_parasitics -placement
report_timing_summary $reports func_tree
write_db $build/cts/tree.odb
