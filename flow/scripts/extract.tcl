# EXTRACTION AT ONE CORNER
# The platform's extraction rules are nominal. Sign-off takes them as the typical corner, and scales
# their capacitance by 1.12 for the slow corner (max RC) and by 0.88 for the fast one (min RC). Extracted
# at nominal, run 030's final database read -1.13 ns of setup slack at the slow corner in the flow and
# -1.66 ns in sign-off, and run 029's -0.58 and -0.92 ns. The flow scales the same way, so that its repair
# sees the sign-off's parasitics. One corner a session.
proc extract_corner_parasitics {spef} {
    global platform corners
    stop_if {[llength $corners] != 1} "extraction scales for one corner, not for $corners"
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corners]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $spef
}
