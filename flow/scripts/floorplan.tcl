source flow/scripts/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report $build/floorplan/floorplan.rpt
set summary [open $report w]

proc record {line} {
    global summary
    puts $line
    puts $summary $line
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# SYNTHESIS BUFFERS
# ABC's buffers are removed here; placement buffers only the nets that need it.
remove_buffers

# SCAN FLOPS
source flow/scripts/scan_replace.tcl
record "$swapped registers swapped for scan flops"

# CORE SIZE
# The core is an L: a W x H box with the north-east W/3 x H/3 corner cut out, so its area is 8/9 of the box.
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [snap [expr {sqrt(9.0 / 8.0 * $l_area)}] $site_width]
set core_height [snap [expr {sqrt(9.0 / 8.0 * $l_area)}] $row_height]
record [format "cell area %.0f um2, macro area %.0f um2, L area at %.0f%% %.0f um2" $cell_area $macro_area [expr {$utilization * 100}] $l_area]
record [format "core box %.2f x %.2f um" $core_width $core_height]

# DIE SIZE
# The pad ring is 320 um deep: 70 um seal-ring offset, 70 um bond pad and 180 um pad.
# Between the core and the pads lie the core ring (30 um) and the pad straps (20 um).
set ring_depth 320.0
set core_clearance 50.0
set pad_width 80.0
set pad_gap 2.0
set south_pads 19
set facing_pads 12
set core_limited [expr {$core_width + 2 * ($ring_depth + $core_clearance)}]
set pad_limited [expr {$south_pads * ($pad_width + $pad_gap) + 2 * $ring_depth}]
# The north and east pads that face the core sit between the pad ring corner and the notch.
set facing_limited [expr {2 * ($ring_depth + $facing_pads * ($pad_width + $pad_gap) - 2.0 * $core_width / 3.0) + $core_width}]
set die_size [expr {ceil(max($core_limited, $pad_limited, $facing_limited))}]
record [format "die %.0f um: core %.1f, south pads %.1f, north and east pads %.1f" $die_size $core_limited $pad_limited $facing_limited]

# The specification's die is at most 2420 x 2420 um, the die around the L that 52% set at the RTL freeze.
# Cells added since then raise the utilization rather than the die: the mends of commit 24772a3 took
# the cells to 747,090 um2, whose L at 52% (a 1680.96 um core) would have made a 2421 um die (run 061),
# so the core keeps the box that the die leaves, 1680.00 x 1678.32 um, at 52.1%.
set die_limit 2420.0
if {$die_size > $die_limit && max($pad_limited, $facing_limited) <= $die_limit} {
    set core_width [snap_down [expr {$die_limit - 2 * ($ring_depth + $core_clearance)}] $site_width]
    set core_height [snap_down [expr {$die_limit - 2 * ($ring_depth + $core_clearance)}] $row_height]
    set die_size $die_limit
    record [format "die held at %.0f um: core box %.2f x %.2f um, L area %.0f um2, utilization %.1f%%" $die_size \
        $core_width $core_height [expr {8.0 / 9.0 * $core_width * $core_height}] \
        [expr {100.0 * ($cell_area + $macro_area) / (8.0 / 9.0 * $core_width * $core_height)}]]
}

# OUTLINE
set core_x0 [snap [expr {($die_size - $core_width) / 2}] $site_width]
set core_y0 [snap [expr {($die_size - $core_height) / 2}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x [snap [expr {$core_x0 + 2.0 * $core_width / 3.0}] $site_width]
set notch_y [snap [expr {$core_y0 + 2.0 * $core_height / 3.0}] $row_height]
set l_outline [list $core_x0 $core_y0 $core_x0 $core_y1 $notch_x $core_y1 $notch_x $notch_y $core_x1 $notch_y $core_x1 $core_y0]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 0 $die_size $die_size $die_size $die_size 0] \
    -core_area $l_outline
set core_area [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
record [format "core L %.0f um2, notch %.2f x %.2f um from (%.2f, %.2f)" $core_area [expr {$core_x1 - $notch_x}] [expr {$core_y1 - $notch_y}] $notch_x $notch_y]

# ROUTING TRACKS
# Metal1 to Metal5 tracks follow the cell grid (0.48 um across, 0.42 um up), which the platform's do not.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PADS
source flow/scripts/pads.tcl

# NOTCH
# The notch is kept empty on every layer, from the L's corner out to the pad ring, for the dose monitor.
set keep_out [list $notch_x $notch_y [expr {$die_size - $ring_depth}] [expr {$die_size - $ring_depth}]]
set keep_out_dbu [lmap value $keep_out {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keep_out_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out_dbu
}

# SRAM CHANNELS
# A channel carries every net of its facing pair east to its mouth on Metal3 and Metal5 (0.42 um pitch),
# at half of their tracks.
proc sram {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return $inst }
    }
    error "no SRAM instance matches $pattern"
}

proc channel_nets {pair} {
    set nets {}
    foreach inst $pair {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lappend nets [$net getName]
        }
    }
    return [llength [lsort -unique $nets]]
}

set track_pitch 0.42
set channel_layers 2
set track_share 0.5
set halo 10.0
set channels {}
foreach pair [list [list [sram {replay_bank0\M}] [sram {replay_bank1\M}]] \
                   [list [sram {replay_bank2\M}] [sram {replay_bank3\M}]] \
                   [list [sram {receive_bank0\M}] [sram {receive_bank1\M}]]] {
    set nets [channel_nets $pair]
    set height [expr {ceil($nets * $track_pitch / ($channel_layers * $track_share) / $row_height) * $row_height}]
    lappend channels $height
    record [format "channel %s: %d nets, %.2f um" [join [lmap inst $pair {$inst getName}] " and "] $nets $height]
}
lassign $channels replay_low_channel replay_high_channel receive_channel

# SRAM PLACEMENT
# Replay banks stand in the south-west in two facing pairs. Receive bank 1 stands back to back with replay
# bank 3 and faces receive bank 0 at the north edge across the rest of the west column. A bank whose back
# faced open rows drew cells behind it, and their nets to its channel crossed it on Metal4 (1,579 of 1,878
# overflow across replay bank 3), so every back now faces another bank.
# A bank with its pins up is mirrored about the x axis (MX), since the pins lie on the bottom edge at R0.
#
# The SRAM's signal pins are 0.26 um squares on Metal2 at its pin edge, and the router reaches one only
# where a 0.42 um horizontal track crosses it. A bank is therefore moved by the least amount, up from the
# south or down from the north, that puts a track at least 0.06 um inside its row of pins; three banks
# had no pin on the grid before (DRT-0418 on all 157 pins).
proc pin_aligned {inst y orient direction} {
    global dbu macro_height
    set pitch [expr {round(0.42 * $dbu)}]
    set pin_low 1e9
    set pin_high -1e9
    foreach pin [[[$inst getMaster] findMTerm {A_DIN[0]}] getMPins] {
        foreach box [$pin getGeometry] {
            set pin_low [expr {min($pin_low, [$box yMin])}]
            set pin_high [expr {max($pin_high, [$box yMax])}]
        }
    }
    set height [expr {round($macro_height * $dbu)}]
    if {$orient eq "MX"} { lassign [list [expr {$height - $pin_high}] [expr {$height - $pin_low}]] pin_low pin_high }
    set margin [expr {round(0.06 * $dbu)}]
    set base [expr {round($y * $dbu)}]
    for {set shift 0} {abs($shift) <= $pitch} {incr shift [expr {5 * $direction}]} {
        set low [expr {$base + $shift + $pin_low + $margin}]
        set track [expr {(($low + $pitch - 1) / $pitch) * $pitch}]
        if {$track <= $base + $shift + $pin_high - $margin} { return [expr {double($base + $shift) / $dbu}] }
    }
    error "no place on the track grid for the pins of [$inst getName]"
}

proc place_sram {inst x y orient direction} {
    set y [pin_aligned $inst $y $orient $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    record [format "%s %s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
    return $y
}

# WEST CORRIDOR
# The column stands a corridor's width east of the core's west edge. About 250 nets run between the replay
# channels and the receive region north of receive bank 1, and with the column flush with the edge the only
# way round it was the corridor east of its end: run 024 overflowed at global routing across replay banks
# 2 and 3 (446 gcells without capacity) and in the west pad ring (450), where nets went round its west end.
# With a corridor of 50.4 um, run 025 overflowed in 4 gcells, none without capacity.
set corridor [snap 50.4 $site_width]
set column_x [expr {$core_x0 + $corridor}]

set y [place_sram [sram {replay_bank0\M}] $column_x $core_y0 MX 1]
set y [expr {$y + $macro_height + $replay_low_channel}]
set y [place_sram [sram {replay_bank1\M}] $column_x $y R0 1]
set y [expr {$y + $macro_height + 2 * $halo}]
set y [place_sram [sram {replay_bank2\M}] $column_x $y MX 1]
set y [expr {$y + $macro_height + $replay_high_channel}]
set y [place_sram [sram {replay_bank3\M}] $column_x $y R0 1]
set replay_top [expr {$y + $macro_height}]
set receive_bottom [place_sram [sram {receive_bank1\M}] $column_x [expr {$replay_top + 2 * $halo}] MX 1]
set y [place_sram [sram {receive_bank0\M}] $column_x [expr {$core_y1 - $macro_height}] R0 -1]
stop_if {$y - $receive_bottom - $macro_height < $receive_channel} "the receive channel is [expr {$y - $receive_bottom - $macro_height}] um, below its $receive_channel um"

# Rows are cut under each SRAM and its halo, which leaves none between the backs of banks 1 and 2.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The corridor has no rows from the south edge to receive bank 1's halo, so that its tracks stay free for
# the nets that go round the column.
set corridor_top [expr {$receive_bottom + $macro_height + $halo}]
set corridor_site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($column_x * $dbu) || [$box yMax] > round($corridor_top * $dbu)} continue
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {([$box xMax] - round($column_x * $dbu)) / [$corridor_site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $corridor_site [expr {round($column_x * $dbu)}] $y $orient HORIZONTAL $sites \
            [$corridor_site getWidth]
    }
}
record [format "west corridor %.2f um wide without rows up to y %.2f" $corridor $corridor_top]

# FILL BAND AT THE NOTCH
# Rows stop a band short of the notch along both its inner edges. A density window that holds part of the
# notch needs more Activ in the rest than rows give (about 35%): Activ fill reached only 20.4% of the 25%
# in the window from (1200, 1200) to (2000, 2000) um. The band takes the tiled fill instead.
set band [expr {ceil(90.0 / $row_height) * $row_height}]
set band_x [snap [expr {$notch_x - $band}] $site_width]
set band_y [expr {$notch_y - $band}]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($band_y * $dbu) || [$box xMax] <= round($band_x * $dbu)} continue
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {(round($band_x * $dbu) - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} { odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth] }
}
record [format "fill band %.2f um wide along the notch, rows cut from x %.2f and y %.2f" $band $band_x $band_y]

# VOTED LANES
# The three protocol_state_lane copies get regions of their own east of the replay channel mouths,
# so that one particle track cannot upset two copies of a register.
set lane_density 0.5
set lane_spacing 20.0
set lane_area {}
foreach lane {0 1 2} {
    set members($lane) [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "u_lane$lane\\M"]
    set area 0.0
    foreach name $members($lane) {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lappend lane_area $area
}
stop_if {[llength $members(0)] == 0} "no instance of u_lane0 found"
set lane_side [expr {ceil(sqrt([tcl::mathfunc::max {*}$lane_area] / $lane_density) / $row_height) * $row_height}]
set lane_x [snap [expr {$column_x + $macro_width + $halo + 40.0}] $site_width]
set lane_centres [list \
    [expr {$core_y0 + $macro_height + $replay_low_channel / 2}] \
    [expr {$core_y0 + 2 * $macro_height + $replay_low_channel + $halo}] \
    [expr {$replay_top - $macro_height - $replay_high_channel / 2}]]
set previous_top -1e9
foreach lane {0 1 2} centre $lane_centres {
    set y0 [snap [expr {$centre - $lane_side / 2}] $row_height]
    set y1 [expr {$y0 + $lane_side}]
    stop_if {$y0 - $previous_top < $lane_spacing} "lane regions $lane and [expr {$lane - 1}] are closer than $lane_spacing um"
    set previous_top $y1
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region [expr {round($lane_x * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($lane_x + $lane_side) * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region lane$lane]
    foreach name $members($lane) { $group addInst [$block findInst $name] }
    record [format "lane%d: %d cells in %.2f x %.2f um at (%.2f, %.2f)" $lane [llength $members($lane)] $lane_side $lane_side $lane_x $y0]
}

# HOST CREDIT
# The host credit counter's registers (granted, outstanding, take_holdoff) are placed and fixed south-west of
# the fill band, where the grant compare meets the link control's free build places and the host payload
# registers, and global placement frees them once it has placed the logic round them. Left to the placer,
# granted[2..7] went beside the host serializer's compare, 950 um west of the grant, which crossed on 13 wire
# buffers (1.75 ns): run 065's place stage missed setup there by 0.916 ns. The serializer samples granted a
# cycle later, with 3.4 ns to spare on that run. A region for the registers made the timing-driven repair
# of global placement stop (RSZ-2008 on a lane's pin), so they are fixed instead. They stand on every
# second row, four to a row, 20.16 um apart, so that their logic fits between them.
set credit_x [snap [expr {$band_x + 10.0}] $site_width]
set credit_y [expr {$band_y - 60 * $row_height}]
foreach name [host_credit_registers] index [lsearch -all [host_credit_registers] *] {
    set inst [$block findInst $name]
    set x [expr {round(($credit_x + ($index % 4) * 20.16) * $dbu)}]
    set y [expr {round(($credit_y + ($index / 4) * 2 * $row_height) * $dbu)}]
    set orient ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + [[$inst getMaster] getWidth] <= [$box xMax]} {
            set orient [$row getOrient]
        }
    }
    stop_if {$orient eq ""} "no row for $name at ($x, $y)"
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
record [format "host credit: 13 registers fixed from (%.2f, %.2f)" $credit_x $credit_y]

# POWER GRID
source flow/scripts/pdn.tcl

# CHECKS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [lmap edge {xMin yMin xMax yMax} {[$inst getBBox] $edge}] x0 y0 x1 y1
    set inside [expr {$x0 >= round($core_x0 * $dbu) && $y0 >= round($core_y0 * $dbu) \
        && $x1 <= round($notch_x * $dbu) && $y1 <= round($core_y1 * $dbu)}]
    stop_if {!$inside} "SRAM [$inst getName] lies outside the west part of the L"
    stop_if {$x0 % 5 || $y0 % 5} "SRAM [$inst getName] is off the 5 nm grid"
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        lassign [lmap edge {xMin yMin xMax yMax} {[$other getBBox] $edge}] u0 v0 u1 v1
        stop_if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} "SRAMs [$inst getName] and [$other getName] overlap"
    }
}
set missing [unconnected_supply_pins]
stop_if {[llength $missing]} "[llength $missing] supply pins are unconnected, e.g. [lrange $missing 0 4]"
foreach net {VDD VSS} {
    stop_if {![check_power_grid -net $net -floorplanning]} "the $net grid does not reach every SRAM and row"
}

close $summary
write_db $build/floorplan/$top.odb
