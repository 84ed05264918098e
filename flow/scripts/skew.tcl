# USEFUL SKEW
# The registers at the end of a setup path under the given slack whose own outputs have time to spare get
# their clock later: three buffers (sg13g2_buf_2, sg13g2_buf_2, sg13g2_buf_4) between their leaf clock net and
# their clock pins, one chain a leaf net. On run 033 the scrub capture registers, clocked 0.6 ns ahead
# of the decoder's output registers that launch into them, missed setup by up to 0.57 ns, while every
# path out of them had 2.86 ns to spare, and setup repair, which by then only resized, stopped at
# -0.33 ns; two of these buffers took them 0.21 ns later before routing (a probe on run 033's third
# round). Hold into such a register loses the same time, which the hold repairs after it make up. The
# clock tree and global-route stages delay such registers first, and the ECO step takes what routing
# leaves.
set skew_spare 1.0

# The leaf clock nets and clock pins of the registers to delay, as a dict.
proc failing_captures {slack_max} {
    set leaves [dict create]
    # The endpoints are named first: a later search frees the paths of an earlier one.
    set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $slack_max] { get_full_name [get_property $path endpoint] }]
    foreach name $endpoints {
        # An output port under the slack is no register: the timer then gives no cell or, as for alarm on
        # run 072's routed database, two, which stopped the step.
        set inst [get_cells -quiet -of_objects [sta::find_pin $name]]
        if {[llength $inst] != 1 || ![string match sg13g2_* [get_property $inst ref_name]]} continue
        set clock_pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
        if {[llength $clock_pins] != 1} continue
        set out [find_timing_paths -path_delay max -from $inst -group_path_count 1 -endpoint_path_count 1]
        if {$out ne "" && [get_property [lindex $out 0] slack] < $::skew_spare} continue
        set leaf [get_full_name [get_nets -of_objects $clock_pins]]
        dict lappend leaves $leaf [get_full_name $clock_pins]
    }
    return $leaves
}

proc delay_captures {prefix leaves {cells {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}}} {
    set index 0
    dict for {leaf pins} $leaves {
        incr index
        set loads [lmap pin $pins { sta::find_pin $pin }]
        foreach stage [lrange {a b c d} 0 [expr {[llength $cells] - 1}]] cell $cells {
            insert_buffer -buffer_cell $cell -buffer_name ${prefix}_${index}_$stage -net_name ${prefix}_${index}_${stage}_net \
                -load_pins $loads
        }
    }
    puts "$prefix: [llength [concat {*}[dict values $leaves]]] clock pins on [dict size $leaves] leaf nets delayed"
}

proc delay_failing_captures {prefix slack_max} {
    delay_captures $prefix [failing_captures $slack_max]
}

# HOLD ACROSS A SYNCHRONIZER
# A synchronizer's first-stage output net is dont_touch (gpl.tcl), so hold repair cannot put a buffer on
# it, and the hold margin of the path to the second stage rests on the clock tree alone. In run 049's ECO
# rounds the two stages of the host beat FIFO's read-pointer synchronizer sat under two leaf buffers
# 0.18 ns apart at the fast corner, and hold into the second stage ended at +0.038 ns. The first stage's
# clock pin is delayed instead (two sg13g2_buf_2): the first stage samples another clock's data, so no
# timed path into its data input loses by it, and the shift path into its scan input gets its hold
# repaired after this step like any other.
proc held_launches {slack_max} {
    set leaves [dict create]
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $slack_max] {
        set net [get_nets -quiet -of_objects [get_property $path endpoint]]
        if {$net eq ""} continue
        # The database is asked through the timer's object: a name with an index would need escaping.
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || ![$db_net isDoNotTouch]} continue
        set inst [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {[llength $inst] != 1 || ![string match sg13g2_*df* [get_property $inst ref_name]]} continue
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
        if {[llength $clock_pin] != 1 || [get_full_name $clock_pin] in $pins} continue
        lappend pins [get_full_name $clock_pin]
        dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
    return $leaves
}

proc delay_held_launches {prefix slack_max} {
    delay_captures $prefix [held_launches $slack_max] {sg13g2_buf_2 sg13g2_buf_2}
}
