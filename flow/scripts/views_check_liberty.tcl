set liberty $::env(VIEWS_LIBERTY)
set scratch $::env(VIEWS_SCRATCH)
set top orizaba_chip

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![file exists $liberty]} { fail "no file $liberty" }
sta::redirect_string_begin
read_liberty $liberty
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} { fail "read_liberty reports: [lindex [split $messages "\n"] 0]" }
set library [get_libs -quiet *]
if {[llength $library] != 1} { fail "read_liberty read no library from $liberty" }
set cell [get_lib_cells -quiet [get_name $library]/$top]
if {$cell eq ""} { fail "no cell $top in $liberty" }

# PINS AND ARCS
set bits {}
set buses [dict create]
foreach pin [get_lib_pins [get_name $library]/$top/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus $index
        lappend bits $name
    } elseif {[llength [get_lib_pins -quiet [get_name $library]/$top/$name\[*\]]] == 0} {
        lappend bits $name
    }
}
set arcs [dict create]
set count 0
foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    # Clock tree path arcs have no start pin.
    if {[$arc_set from] eq "NULL"} {
        set from ""
    } else {
        set from [get_name [$arc_set from]]
        if {[get_property [$arc_set from] direction] eq "output"} { fail "arc from output pin $from to $to" }
    }
    dict lappend arcs $to "$from [$arc_set role]"
    incr count [llength [$arc_set timing_arcs]]
}
puts "figure pins [llength $bits] arc_sets [llength [$cell timing_arc_sets]] arcs $count"

# Every receive pin has setup and hold against its own clock, and every transmit pin and the status
# outputs an arc from the rising edge of core_clk.
set missing {}
foreach interface {link host} {
    foreach pin [concat [lmap index [dict get $buses ${interface}_rx_data] { string cat ${interface}_rx_data\[$index\] }] ${interface}_rx_frame] {
        foreach role {setup hold} {
            if {![dict exists $arcs $pin] || [lsearch -glob [dict get $arcs $pin] "${interface}_rx_clk $role*"] < 0} {
                lappend missing "$role $pin"
            }
        }
    }
    foreach pin [concat [lmap index [dict get $buses ${interface}_tx_data] { string cat ${interface}_tx_data\[$index\] }] ${interface}_tx_frame ${interface}_tx_clk] {
        if {![dict exists $arcs $pin] || [lsearch -glob [dict get $arcs $pin] "core_clk Reg Clk to Q"] < 0} {
            lappend missing "clock-to-output $pin"
        }
    }
}
foreach pin {alarm bist_done} {
    if {![dict exists $arcs $pin]} { lappend missing "clock-to-output $pin" }
}
if {[llength $missing]} { fail "[llength $missing] arcs missing: [lrange $missing 0 5]" }

# ARC VALUES
# The model is timed inside a wrapper with a 0 ns input delay and a 10 pF load, so that a setup or hold
# constraint and a clock-to-output delay can be read as path figures. The clocks are propagated: with ideal
# clocks OpenSTA takes the model's clock tree path arcs off every arc.
set handle [open $scratch/views_wrapper.v w]
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins [get_name $library]/$top/*] {
    set name [get_name $pin]
    if {[string match {*\[*} $name]} continue
    set direction [get_property $pin direction]
    if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        lappend declarations "$direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        lappend declarations "$direction $name;"
    }
    lappend names $name
    lappend connections ".$name\($name\)"
}
puts $handle "module views_wrapper ([join $names ", "]);"
puts $handle "  [join $declarations "\n  "]"
puts $handle "  $top u_chip ([join $connections ", "]);"
puts $handle "endmodule"
close $handle
read_verilog $scratch/views_wrapper.v
link_design views_wrapper

create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name link_rx_clk -period 15.0 [get_ports link_rx_clk]
create_clock -name host_rx_clk -period 15.0 [get_ports host_rx_clk]
set_input_delay 0 -clock link_rx_clk [get_ports {link_rx_data[0] link_rx_frame}]
set_input_delay 0 -clock host_rx_clk [get_ports {host_rx_data[0] host_rx_frame}]
set_output_delay 0 -clock core_clk [get_ports {link_tx_data[0] link_tx_clk host_tx_data[0] host_tx_clk}]
set_propagated_clock [all_clocks]
set_load 10.0 [all_outputs]

proc path_figure {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} { fail "no path for $args" }
    return [lindex $ends 0]
}
foreach {pin clock} {link_rx_data[0] link_rx_clk host_rx_frame host_rx_clk} {
    set setup [expr {15.0 - [get_property [path_figure -to [get_pins u_chip/$pin] -path_delay max] slack]}]
    set hold [expr {-[get_property [path_figure -to [get_pins u_chip/$pin] -path_delay min] slack]}]
    puts [format "figure %s setup %.3f hold %.3f ns against %s" $pin $setup $hold $clock]
}
foreach pin {link_tx_data[0] link_tx_clk host_tx_data[0] host_tx_clk} {
    foreach edge {rise fall} {
        set end [path_figure -${edge}_to [get_ports $pin] -path_delay max]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        puts [format "figure core_clk to %s %s %.3f ns at 10 pF" $pin $edge $arrival]
    }
}
puts "PASS"
