include = "signoff/orizaba.limits.toml"
design = "design.json"
patience = 4

# Power, IR drop and electromigration are judged over the workload run's peak
# window, in which both link directions run at full line rate, the scrubber
# runs and replay bursts follow back to back (the bench prints the window's
# ends). "-D power_from=throughput_start_ns -D power_to=throughput_end_ns"
# gives the power of the throughput window instead, for comparison.
[vars]
power_from = "peak_start_ns"
power_to = "peak_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip reset pin is asynchronous and enters each domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.host_capture_running", "u_core.u_clocks.host_core_release", "u_core.u_clocks.link_capture_running", "u_core.u_clocks.link_core_release"]
reason = "the reset releases between the core and the receive domains, each through a reset synchronizer of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_beat_fifo.read_gray", "u_core.u_link_rx.u_beat_fifo.read_binary[3]", "u_core.u_link_rx.u_beat_fifo.u_write_pointer_sync.d", "u_core.u_host.u_capture.u_beat_fifo.read_gray", "u_core.u_host.u_capture.u_beat_fifo.read_binary[4]", "u_core.u_host.u_capture.u_beat_fifo.u_write_pointer_sync.d"]
reason = "Gray-coded pointers of the two receive FIFOs, each bit into a two-stage synchronizer; synthesis merged each pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.u_beat_fifo.memory", "u_core.u_host.u_capture.u_beat_fifo.memory"]
reason = "receive FIFO words, read only at entries that the synchronized write pointer shows written"
