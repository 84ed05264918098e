# TIMING REPORTS
# Worst slack and total negative slack cover all corners; the endpoint and path reports are per corner.
proc report_timing_summary {reports tag} {
    set summary $reports/timing_$tag.rpt
    tee -quiet -file $summary { report_worst_slack -max -digits 3 }
    tee -quiet -append -file $summary { report_tns -max -digits 3 }
    tee -quiet -append -file $summary { report_worst_slack -min -digits 3 }
    tee -quiet -append -file $summary { report_tns -min -digits 3 }
    foreach corner [lsearch -all -inline -not $::corners typ] {
        foreach {kind name} {max setup min hold} {
            set endpoints $reports/${name}_endpoints_${tag}_$corner.rpt
            report_checks -scenes $corner -path_delay $kind -group_path_count 20 -endpoint_path_count 1 \
                -sort_by_slack -format end > $endpoints
            report_checks -scenes $corner -path_delay $kind -group_path_count 5 -sort_by_slack \
                -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 3 \
                > $reports/${name}_paths_${tag}_$corner.rpt
            set worst [lindex [lsort -real [regexp -all -inline -line {\S+(?= \((?:VIOLATED|MET)\)$)} [read [open $endpoints]]]] 0]
            set handle [open $summary a]
            puts $handle "$corner $name worst slack $worst"
            close $handle
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$tag.rpt
    tee -quiet -append -file $summary { report_design_area }
    puts [read [open $summary]]
}

proc report_clock_latency_summary {file} {
    tee -quiet -file $file { report_clock_skew -setup -digits 3 }
    tee -quiet -append -file $file { report_clock_skew -hold -digits 3 }
    tee -quiet -append -file $file { report_clock_latency -digits 3 }
}
