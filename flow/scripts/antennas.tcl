# ANTENNA REPAIR
# Shared by the route and ECO stages.

# On a routed design: check, and while nets break the rule, repair, fill and route again, three rounds at
# most. A net that the router lengthened can break the rule again after a round (run 029 ended its ECO
# route with three nets over). Repair works to 70% of the limit: at a margin of 10% two nets still read
# ratios of 212 and 235 against 200 in sign-off. A diode needs a site, so the fill is taken out for the
# repair and put back before the nets are routed. Repair puts its diodes on legal sites and routes them
# globally; the round does not legalize again, since a diode moved off its spot leaves its route guide.
# In runs 028 and 029 a diode added in the last round, one row outside a lane's fence, was not reached
# by the router (an open in LVS), and that round had legalized after the repair.
proc repair_routed_antennas {fill_cells drc_report antenna_report} {
    check_antennas -report_file $antenna_report
    for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
        puts "antenna repair round $round: [ant::antenna_violation_count] nets break the rule"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
        check_antennas -report_file $antenna_report
    }
    puts "[ant::antenna_violation_count] nets break the antenna rule after repair"
}
