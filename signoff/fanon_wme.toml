include = "signoff/fanon_wme.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fanon_wme.v"
def = "build/flow/final.def"
gds = "build/flow/fanon_wme.gds"

[[mode]]
name = "func"
sdc = ["constraints/fanon_wme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fanon_wme_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fanon_wme_capture.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/fanon_wme_tap.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"

# regs_phase carries the phase of the chip's 735 MHz clock, timed to core_clk with the 40% share of the east-edge ports
[[timing.port]]
name = "regs_phase"
modes = ["func", "capture"]
input_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "regs_phase"
modes = ["shift", "tap"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "regs_rst_n"]
modes = ["func", "capture", "tap"]
reason = "asynchronous resets, each released into its domain through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "regs_rst_n"]
modes = ["shift"]
reason = "while scan_en is 1 the reset synchronizers are links of the scan chains, and the tester holds both resets inactive for the whole shift"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP flops asynchronously and is released while TMS is high, so the controller stays in Test-Logic-Reset whichever tck edge meets the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*"]
gated_by = ["u_core_rst_sync.rst_out_n*"]
reason = "BIST request level of the four-phase handshake, two flops in the BIST controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack*"]
gated_by = ["u_tap.state*"]
reason = "BIST acknowledge level of the four-phase handshake, two flops in the TAP, cleared in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done*", "u_mbist.refused*", "u_mbist.fail_flags*"]
reason = "BIST status holds from the acknowledge until the next accepted request, and Capture-DR takes it only while the synchronized acknowledge is 1"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "written through the TAP before a test mode starts and held for the whole mode, and each mode's constraints hold it by case analysis"

# a stuck bit in one staging macro's model must fail the BIST run through the TAP
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"
