read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out $::env(BAD_DIR)
file mkdir $out

# LANES TOGETHER
# One register of u_lane1 is moved onto its copy in u_lane0, so the two copies touch.
set moved ""
foreach inst [$block getInsts] {
    if {![regexp {u_lane1[./\\]} [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set target [$block findInst [string map {u_lane1 u_lane0} [$inst getName]]]
    if {$target ne "NULL"} {
        set moved $inst
        break
    }
}
if {$moved eq ""} { error "no register of u_lane1 with a copy in u_lane0" }
lassign [$moved getLocation] home_x home_y
lassign [$target getLocation] x y
$moved setLocation $x $y
write_db $out/lanes_together.odb
puts "moved [$moved getName] onto [$target getName]"
$moved setLocation $home_x $home_y

