proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Each step's warnings are read back, since a name that matches nothing is only a warning.
proc quiet_step {what script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set messages [string trim [sta::redirect_string_end]]
    if {$status} { fail "$what: $result" }
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    if {[llength $warnings]} { fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

foreach name {VIEWS_LIBRARIES VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
set handle [open $::env(VIEWS_LIBRARIES)]
set libraries [split [string trim [read $handle]] "\n"]
close $handle
foreach library $libraries {
    quiet_step "read_liberty $library" { read_liberty $library }
}

quiet_step "read_verilog" { read_verilog $::env(VIEWS_NETLIST) }
quiet_step "link_design" { link_design orizaba_chip }
quiet_step "read_spef" { read_spef $::env(VIEWS_SPEF) }
set ::clock_tree_built 1
quiet_step "read_sdc" { read_sdc $::env(VIEWS_SDC) }

# ANNOTATION
# A driver without parasitics passes only where its net has no load, or joins a port, whose net meets its
# pad cell through the bond pad and has no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} { fail "no count of unannotated drivers" }
set unloaded 0
set ports 0
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} {
        incr ports
        continue
    }
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]
    set loads [llength [lsearch -all -exact [lmap pin $pins { get_property $pin direction }] input]]
    set outputs [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name]]]]
    if {$outputs} {
        incr ports
    } elseif {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {$unloaded + $ports + [llength $missing] != $count} { fail "read [expr {$unloaded + $ports + [llength $missing]}] of $count unannotated drivers" }
puts "figure unannotated_drivers $count ($unloaded without load, $ports on port nets)"
if {[llength $missing]} { fail "[llength $missing] loaded nets without parasitics, e.g. [lrange $missing 0 4]" }

# SLACK
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
foreach {kind figure} {max setup_slack_ns min hold_slack_ns} {
    sta::redirect_string_begin
    report_worst_slack -$kind -digits 3
    set worst [sta::redirect_string_end]
    if {![regexp {worst slack \w+ (-?[\d.]+)} $worst -> slack]} { fail "no worst $kind slack: $worst" }
    puts "figure $figure $slack"
}
puts "PASS"
