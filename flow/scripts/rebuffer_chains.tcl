# REBUFFER CHAINS
# Setup repair can string a dozen rebuffer cells one after another on a path and then give up on it (run
# 023's placement left 2 ns of them on a host read path). Chains of three or more are taken out before a
# setup repair; remove_buffers is given the names, since without any it strips every buffer.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set next [$inst getName]
        set members {}
        while {1} {
            set cell [$block findInst $next]
            if {$cell eq "NULL" || ![string match rebuffer* $next]} break
            lappend members $next
            set loads [lsearch -all -inline -not -exact [lmap term [[[$cell findITerm X] getNet] getITerms] {[$term getInst] getName}] $next]
            if {[llength $loads] != 1} break
            set next [lindex $loads 0]
        }
        if {[llength $members] >= 3} { foreach name $members { dict set chained $name 1 } }
    }
    if {[dict size $chained]} { remove_buffers {*}[dict keys $chained] }
    puts "[dict size $chained] rebuffer cells in chains removed"
}
