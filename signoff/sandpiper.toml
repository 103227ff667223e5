# Sign-off configuration of sandpiper

include = "signoff/sandpiper.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/synth/sandpiper.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

# Pad cells on every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Deck options
# The kit's extra rules run too: they hold the slit rules of wide metal
# (Slt), which the main rules leave out. With them the deck takes over an
# hour on this die.
[decks]
extra_rules = true

# Kit SRAMs
# The model wraps the kit's behavioral core as the kit's functional model does, and adds the
# fault injection that the bist_fault run switches on. With no fault set it acts as the kit's model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/sram_fault.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Board and tester ports that the limits leave out, as the SDCs time them
[[timing.port]]
name = "bx_strobe"
input_ns = [1.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tms"
modes = ["func", "bist", "tap"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "tap"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "tap"]
output_ns = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trst_n"
modes = ["shift", "capture"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]
load_ff = 5000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_trk_out_*/pad", "u_pad_tdo/pad"]
reason = "the board's 10 pF on the track pads and 5 pF on tdo lie beyond the pads' Liberty capacitance limits (sg13g2_IOPadOut16mA 2.095 pF, sg13g2_IOPadTriOut4mA 0.661 pF at the slow corner) but inside their delay tables (1 to 15 pF and 1 to 10 pF)"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the scan pins share the hit and track pads"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches between scan segments on different clock branches and before the tck segment"

# Clock-domain crossings
# Core reset synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.stage_1", "u_core.u_reset_sync.stage_2"]
modes = ["func", "bist", "tap"]
reason = "rst_n asserts the core reset at once and is released through the two clk flops of reset_sync. In shift and capture test_mode bypasses them and the SDC times rst_n against clk, so those modes are left out."

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist", "tap"]
reason = "trst_n clears every TAP register directly, as TRST* does in IEEE 1149.1, and has no synchroniser. At the first tck edge after release every TAP register but the state register keeps its reset value whatever tms is, and the state stays in Test-Logic-Reset while tms is high, so the tester must hold tms high (or stop tck) as trst_n rises."

# BIST requests into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_control"]
to = ["u_core.u_mbist.u_sync_control.g_bit[0].u_sync.stage_1", "u_core.u_mbist.u_sync_control.g_bit[1].u_sync.stage_1"]
reason = "BIST_CTRL enters clk as one word through u_sync_control (sync_word in mbist): each bit passes a two-flop sync_2ff, and the word is taken only when two successive synchronised samples agree, so own and start changed in one update are acted on in one cycle. Both bits are levels written only on the falling tck edge in Update-DR or cleared by a TAP reset, and the constraints bound their skew to one clk period."

# Status freeze into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.status_hold"]
to = ["u_core.u_mbist.u_sync_hold.stage_1"]
reason = "status_hold is a tck register and enters clk through u_sync_hold, a two-flop sync_2ff. It stays high for one or two tck periods, many clk periods."

# Status snapshot into tck
[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.status"]
to = ["u_core.u_tap.dr_shift"]
reason = "The specification freezes the snapshot while BIST_STATUS is selected and the TAP passes from Select-DR-Scan through Capture-DR (Ports and registers, TAP and memory BIST). status_hold rises at least one tck period (100 ns) before the Capture-DR edge and stops the snapshot within three clk periods (25 ns) through u_sync_hold, and it is released only after that edge, so dr_shift loads a still word."

# Status snapshot into tck, capture mode
[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.status"]
to = ["u_core.u_tap.dr_shift"]
modes = ["capture"]
reason = "In capture the tester drives clk and tck from one waveform and pulses only one of them in each capture cycle, and capture.sdc times this path single-cycle."
