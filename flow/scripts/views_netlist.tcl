read_db $::env(VIEWS_DB)

# Fill and decap cells, pad ring fillers and corners, and bond pads have no logic function and are left
# out. The final stage's netlist keeps the pad ring corners.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "wrote $::env(VIEWS_NETLIST) without [llength $physical] physical cells: $physical"
