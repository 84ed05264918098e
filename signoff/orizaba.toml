include = "signoff/orizaba.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orizaba/synth/orizaba_chip.v"
odb = "build/orizaba/final/orizaba_chip.odb"
gds = "build/orizaba/final/orizaba_chip.gds"

# PADS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/orizaba_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/constraints/orizaba_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/orizaba_bist.sdc"]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_link_tx_*/pad", "u_pad_host_tx_*/pad", "u_pad_alarm/pad", "u_pad_bist_done/pad"]
reason = "the 16 mA output pad's Liberty limits its pin to 2.1 pF, below the 10 pF board load, while its tables reach 15 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched on the placed database, and the functional mode holds the scan enable and the test mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"
