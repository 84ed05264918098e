set start_database $::env(VIEWS_DB)
source flow/scripts/setup.tcl
stop_if {[llength $corners] != 1} "a timing model is written at one corner a session, not at $corners"
set output $::env(VIEWS_LIBERTY)
set scratch $::env(VIEWS_SCRATCH)

# The libraries of this corner, for the read-back of the netlist and its parasitics
set handle [open $scratch/libraries_$corners.txt w]
foreach library [get_libs *] { puts $handle [get_property $library filename] }
close $handle

set ::clock_tree_built 1
read_constraints func
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
# write_timing_model sets the port delays, loads and derates aside while it builds the model.
set library [file rootname [file tail $output]]
write_timing_model -library_name $library -cell_name $top $scratch/$library.raw.lib
set handle [open $scratch/$library.raw.lib]
set model [read $handle]
close $handle

# TRANSMIT PORTS
# The tool writes an arc only from a clock whose source is a port. The transmit registers run on the
# divided clocks, whose source is the clock mux inside, so the data and frame outputs get no arc, and each
# forwarded clock output gets an arc from itself. Those ports get arcs from the rising edge of core_clk
# here instead, measured at each load of the model's table, without derates like the tool's own.
stop_if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} \
    $model -> template axis]} "no load table in the model of write_timing_model"
set loads [lmap value [split $axis ","] { string trim $value }]

unset_timing_derate
set transmit {}
foreach interface {link host} {
    delete_generated_clock [get_clocks ${interface}_tx_clk_out]
    set data [get_ports [list ${interface}_tx_data* ${interface}_tx_frame]]
    set_output_delay 0 -clock ${interface}_tx_clk $data
    set_output_delay 0 -clock core_clk [get_ports ${interface}_tx_clk]
    foreach port $data { lappend transmit [get_name $port] ${interface}_tx_clk }
    lappend transmit ${interface}_tx_clk core_clk
}

set tables [dict create]
foreach load $loads {
    set_load $load [get_ports {link_tx_* host_tx_*}]
    foreach {port launch} $transmit {
        set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
        foreach edge {rise fall} {
            set ends [find_timing_paths -rise_from [get_clocks $launch] -${edge}_to [get_ports $port] -path_delay max]
            stop_if {[llength $ends] != 1} "no path from the rising edge of $launch to a $edge at $port"
            set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            dict lappend tables $port cell_$edge [format %.5f $arrival]
            dict lappend tables $port ${edge}_transition [format %.5f [get_property $driver slew_max_$edge]]
        }
    }
}

set arcs [dict create]
dict for {port table} $tables {
    set text [list "      timing() \{" "        related_pin : \"core_clk\";" "        timing_type : rising_edge;"]
    foreach kind {cell_rise rise_transition cell_fall fall_transition} {
        set values {}
        foreach {name value} $table { if {$name eq $kind} { lappend values $value } }
        lappend text "        $kind\($template\) \{" "          index_1(\"$axis\");" \
            "          values(\"[join $values ,]\");" "        \}"
    }
    lappend text "      \}"
    dict set arcs $port $text
}

# Each transmit pin loses the tool's timing groups and takes the arcs above.
set result {}
set depth 0
set pin ""
set skip_depth -1
foreach line [split $model "\n"] {
    set before $depth
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\) \{} $line -> name] && [dict exists $arcs $name]} {
        set pin $name
        set pin_depth $before
    }
    if {$pin ne "" && $skip_depth < 0 && [regexp {^\s*timing\(\) \{} $line]} { set skip_depth $before }
    if {$skip_depth >= 0} {
        if {$depth == $skip_depth} { set skip_depth -1 }
        continue
    }
    if {$pin ne "" && $depth == $pin_depth} {
        lappend result {*}[dict get $arcs $pin]
        dict unset arcs $pin
        set pin ""
    }
    lappend result $line
}
stop_if {[dict size $arcs]} "no pin group in the model for [dict keys $arcs]"

# The library's comment says how the model is to be used.
set usage "Functional mode. Transmit pins are timed from the rising edge of core_clk;\
    declare each forwarded clock as core_clk divided by 2 on its output pin."
set result [lmap line $result { regsub {^(\s*comment\s*:\s*)"";$} $line "\\1\"$usage\";" }]

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "wrote $output: arcs from core_clk to [dict size $tables] transmit pins at loads $loads pF"
