yosys -import

set top orizaba_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# KIT CELLS AS BLACK BOXES
read_liberty -lib -ignore_miss_func $slow_lib
read_liberty -lib -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib -ignore_miss_func $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# RTL
set sources [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Flattening stops at modules marked keep_hierarchy, so the three voted lanes keep their instance names.
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
opt_clean -purge
yosys rename -wire

# MAPPING
# Pad cells are left out of mapping, or ABC takes input pads for buffers.
set dont_use {
    -dont_use sg13g2_IOPad* -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold
    -dont_use sg13g2_dfrbp_2
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# ABC maps for area within the 7.5 ns target, then buffers and sizes the result.
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
abc -liberty $slow_lib {*}$dont_use -D 7500 -script $abc_script
# Ports stay buses, so that the netlist has the RTL's ports.
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
opt_clean -purge

# REPORTS
tee -q -o $out/synth_stat.txt stat -top $top -liberty $slow_lib
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v

# Cells are counted without buffers, tie cells, pads and SRAMs, since ABC's buffers are removed at the floorplan.
set counts {}
set hierarchy 0
foreach line [split [read [open $out/synth_stat.txt]] "\n"] {
    if {[string match "*design hierarchy*" $line]} { set hierarchy 1 }
    if {$hierarchy && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} { dict incr counts $cell $count }
}
set logic 0
set left_out 0
dict for {cell count} $counts {
    if {[regexp {^sg13g2_(buf_|tie|IOPad)|^RM_IHPSG13} $cell]} {
        incr left_out $count
    } elseif {[string match sg13g2_* $cell]} {
        incr logic $count
    }
}
set handle [open $out/cells.rpt w]
puts $handle "logic cells without buffers, ties, pads and SRAMs: $logic"
puts $handle "buffers, ties, pads and SRAMs: $left_out"
close $handle
