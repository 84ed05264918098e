# SCAN FLOPS
# Every register becomes its scan twin with the same name and nets, its scan enable on the scan_en pad's
# output. Until the chains are stitched by location after placement, each flop's scan input takes its own
# output, so that no timing endpoint is left open. OpenROAD's scan_replace crashes on this kit once the
# power grid exists, so the swap is done here by hand, before the core is sized.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_enable [[ord::get_db_block] findNet scan_en_core]
stop_if {$scan_enable eq "NULL"} "no scan_en_core net for the scan enable"
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    incr swapped
}
stop_if {$swapped == 0} "no register to swap for a scan flop"
set plain [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    $inst getName
}]
stop_if {[llength $plain]} "[llength $plain] registers have no scan twin, e.g. [lrange $plain 0 3]"
