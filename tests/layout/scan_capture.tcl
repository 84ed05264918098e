proc fail {message} {
    puts "FAIL  scan_capture  $::env(CAPTURE_CORNER): $message"
    exit 1
}

# A step fails on any warning, since a name that matches nothing or an unread parasitic is only a warning.
proc quiet_step {what script {allowed {^$}}} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set messages [string trim [sta::redirect_string_end]]
    if {$status} { fail "$what: $result" }
    set warnings [lsearch -all -inline -not -regexp [regexp -all -inline -line {^(?:Warning|Error).*$} $messages] $allowed]
    if {[llength $warnings]} { fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]" }
}

# VIEWS
set corner $::env(CAPTURE_CORNER)
if {![dict exists {slow 1 typ 1 fast 1} $corner]} { fail "unknown corner" }
lassign [dict get {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] cells pads memory
set spef $::env(CAPTURE_SPEF_DIR)/$cells.spef
foreach file [list $::env(CHECK_NETLIST) $spef $::env(CAPTURE_SDC)] {
    if {![file exists $file]} { fail "no file $file" }
}
quiet_step "read_liberty" {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
    read_liberty $::env(FLOW_BUILD)/views/RM_IHPSG13_1P_256x64_c2_bm_bist_$memory.lib
}
quiet_step "read_verilog" { read_verilog $::env(CHECK_NETLIST) }
# The pad ring's corner cells have no timing view and stay black boxes.
quiet_step "link_design" { link_design orizaba_chip } {module sg13g2_Corner not found}
quiet_step "read_spef" { read_spef $spef }
set ::clock_tree_built 1
quiet_step "read_sdc" { source $::env(CAPTURE_SDC) }

# MODE
# The held pins are read back from the constraints as the timer holds them.
set written $::env(CAPTURE_OUT)/capture_$corner.sdc
write_sdc $written
set handle [open $written]
set constraints [read $handle]
close $handle
foreach {port value} {test_mode 1 scan_en 0 bist_mode 0} {
    if {![regexp "set_case_analysis $value \\\[get_ports \\{$port\\}\\\]" $constraints]} {
        fail "$port is not held at $value"
    }
}

# SLACK
proc worst {kind} {
    sta::redirect_string_begin
    report_worst_slack -$kind -digits 3
    set text [sta::redirect_string_end]
    if {![regexp "worst slack $kind (-?\[0-9.\]+)" $text -> slack]} { fail "no $kind slack in '[string trim $text]'" }
    return $slack
}
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -digits 3 > $::env(CAPTURE_OUT)/setup_$corner.rpt
report_checks -path_delay min -digits 3 > $::env(CAPTURE_OUT)/hold_$corner.rpt
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts "$verdict  scan_capture  $corner: setup $setup ns, hold $hold ns"
if {$verdict ne "PASS"} { exit 1 }
