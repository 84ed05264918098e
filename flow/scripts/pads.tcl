# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD ORDER
# Each side lists its pads in the direction of its row: west to east on the south and north sides,
# south to north on the east and west sides. The north and east lists end with the pair that faces the notch.
set side_order {
    south {test_mode scan_en bist_mode rst_n core_clk VDD VSS alarm bist_done
           link_tx_data[0] link_tx_data[1] link_tx_data[2] link_tx_data[3] link_tx_clk link_tx_frame
           link_tx_data[4] link_tx_data[5] link_tx_data[6] link_tx_data[7]}
    east  {link_rx_data[0] link_rx_data[1] link_rx_data[2] link_rx_data[3] VDD link_rx_clk link_rx_frame VSS
           link_rx_data[4] link_rx_data[5] link_rx_data[6] link_rx_data[7] IOVDD IOVSS}
    west  {IOVSS VDD VSS host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3] host_rx_clk host_rx_frame
           host_rx_data[4] host_rx_data[5] host_rx_data[6] host_rx_data[7] VDD VSS IOVDD}
    north {host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3] VDD host_tx_clk host_tx_frame VSS
           host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7] IOVDD IOVSS}
}

# PAD INSTANCES
# A signal pad is found from its port's net, a supply pad from its master. Supply pads take the side
# that their instance name gives, else the free places in the order of their names.
proc pad_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach term [[$bterm getNet] getITerms] {
        if {[[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isPad]} { return [$term getInst] }
    }
    error "port $name reaches no pad"
}

set supply_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
dict for {rail master} $supply_master {
    set free($rail) [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }]]
}
foreach {side names} $side_order {
    foreach name $names {
        if {![dict exists $supply_master $name]} continue
        set named [lsearch -inline -nocase [lmap inst $free($name) {$inst getName}] *$side*]
        set chosen [expr {$named ne "" ? [$block findInst $named] : [lindex $free($name) 0]}]
        stop_if {$chosen eq ""} "too few $name pads for the planned ring"
        set free($name) [lsearch -all -inline -not -exact $free($name) $chosen]
        lappend side_pads($side) $chosen
    }
}
dict for {rail master} $supply_master {
    stop_if {[llength $free($rail)]} "$rail pads left over: [lmap inst $free($rail) {$inst getName}]"
}

# Signal pads join their side's list in order; supply pads took their places above.
foreach {side names} $side_order {
    set supplies $side_pads($side)
    set side_pads($side) {}
    foreach name $names {
        if {[dict exists $supply_master $name]} {
            lappend side_pads($side) [lindex $supplies 0]
            set supplies [lrange $supplies 1 end]
        } else {
            lappend side_pads($side) [pad_of_port $name]
        }
    }
}
set placed [concat $side_pads(south) $side_pads(east) $side_pads(west) $side_pads(north)]
set signal_pads [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || [[$inst getMaster] getName] in [dict values $supply_master]} continue
    set inst
}]
foreach inst $signal_pads {
    stop_if {$inst ni $placed} "pad [$inst getName] has no place in the pad order"
}

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Pads are spread evenly over their span; on the north and east sides the core-facing pads share the span
# up to the notch, and the notch-facing pair the span beyond it.
proc spread {insts row first last} {
    global pad_width
    set pitch [expr {($last - $first) / [llength $insts]}]
    stop_if {$pitch < $pad_width} "row $row holds [llength $insts] pads in [expr {$last - $first}] um"
    set index 0
    foreach inst $insts {
        set location [expr {floor($first + $index * $pitch + ($pitch - $pad_width) / 2)}]
        place_pad -row $row -location $location [$inst getName]
        incr index
    }
}

set row_first $ring_depth
set row_last [expr {$die_size - $ring_depth}]
spread $side_pads(south) IO_SOUTH $row_first $row_last
spread $side_pads(west) IO_WEST $row_first $row_last
spread [lrange $side_pads(north) 0 end-2] IO_NORTH $row_first $notch_x
spread [lrange $side_pads(north) end-1 end] IO_NORTH $notch_x $row_last
spread [lrange $side_pads(east) 0 end-2] IO_EAST $row_first $notch_y
spread [lrange $side_pads(east) end-1 end] IO_EAST $notch_y $row_last

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap inst $placed {$inst getName}]
place_io_terminals */pad
remove_io_rows
