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
# feed points on the M9 straps under the chip's bumps, as the power grid stage writes them (power_sources.toml)
sources.VDD = [["M9", 74.691, 14.765], ["M9", 74.691, 18.765], ["M9", 74.691, 22.765], ["M9", 74.691, 26.765], ["M9", 74.691, 30.765], ["M9", 79.691, 14.765], ["M9", 79.691, 18.765], ["M9", 79.691, 22.765], ["M9", 79.691, 26.765], ["M9", 79.691, 30.765], ["M9", 84.691, 14.765], ["M9", 84.691, 18.765], ["M9", 84.691, 22.765], ["M9", 84.691, 26.765], ["M9", 84.691, 30.765], ["M9", 74.691, 64.765], ["M9", 74.691, 68.765], ["M9", 74.691, 72.765], ["M9", 74.691, 76.765], ["M9", 74.691, 80.765], ["M9", 79.691, 64.765], ["M9", 79.691, 68.765], ["M9", 79.691, 72.765], ["M9", 79.691, 76.765], ["M9", 79.691, 80.765], ["M9", 84.691, 64.765], ["M9", 84.691, 68.765], ["M9", 84.691, 72.765], ["M9", 84.691, 76.765], ["M9", 84.691, 80.765], ["M9", 74.691, 114.765], ["M9", 74.691, 118.765], ["M9", 74.691, 122.765], ["M9", 74.691, 126.765], ["M9", 74.691, 130.765], ["M9", 79.691, 114.765], ["M9", 79.691, 118.765], ["M9", 79.691, 122.765], ["M9", 79.691, 126.765], ["M9", 79.691, 130.765], ["M9", 84.691, 114.765], ["M9", 84.691, 118.765], ["M9", 84.691, 122.765], ["M9", 84.691, 126.765], ["M9", 84.691, 130.765], ["M9", 174.691, 14.765], ["M9", 174.691, 18.765], ["M9", 174.691, 22.765], ["M9", 174.691, 26.765], ["M9", 174.691, 30.765], ["M9", 179.691, 14.765], ["M9", 179.691, 18.765], ["M9", 179.691, 22.765], ["M9", 179.691, 26.765], ["M9", 179.691, 30.765], ["M9", 184.691, 14.765], ["M9", 184.691, 18.765], ["M9", 184.691, 22.765], ["M9", 184.691, 26.765], ["M9", 184.691, 30.765], ["M9", 174.691, 64.765], ["M9", 174.691, 68.765], ["M9", 174.691, 72.765], ["M9", 174.691, 76.765], ["M9", 174.691, 80.765], ["M9", 179.691, 64.765], ["M9", 179.691, 68.765], ["M9", 179.691, 72.765], ["M9", 179.691, 76.765], ["M9", 179.691, 80.765], ["M9", 184.691, 64.765], ["M9", 184.691, 68.765], ["M9", 184.691, 72.765], ["M9", 184.691, 76.765], ["M9", 184.691, 80.765], ["M9", 174.691, 114.765], ["M9", 174.691, 118.765], ["M9", 174.691, 122.765], ["M9", 174.691, 126.765], ["M9", 174.691, 130.765], ["M9", 179.691, 114.765], ["M9", 179.691, 118.765], ["M9", 179.691, 122.765], ["M9", 179.691, 126.765], ["M9", 179.691, 130.765], ["M9", 184.691, 114.765], ["M9", 184.691, 118.765], ["M9", 184.691, 122.765], ["M9", 184.691, 126.765], ["M9", 184.691, 130.765], ["M9", 274.691, 14.765], ["M9", 274.691, 18.765], ["M9", 274.691, 22.765], ["M9", 274.691, 26.765], ["M9", 274.691, 30.765], ["M9", 279.691, 14.765], ["M9", 279.691, 18.765], ["M9", 279.691, 22.765], ["M9", 279.691, 26.765], ["M9", 279.691, 30.765], ["M9", 284.691, 14.765], ["M9", 284.691, 18.765], ["M9", 284.691, 22.765], ["M9", 284.691, 26.765], ["M9", 284.691, 30.765], ["M9", 274.691, 64.765], ["M9", 274.691, 68.765], ["M9", 274.691, 72.765], ["M9", 274.691, 76.765], ["M9", 274.691, 80.765], ["M9", 279.691, 64.765], ["M9", 279.691, 68.765], ["M9", 279.691, 72.765], ["M9", 279.691, 76.765], ["M9", 279.691, 80.765], ["M9", 284.691, 64.765], ["M9", 284.691, 68.765], ["M9", 284.691, 72.765], ["M9", 284.691, 76.765], ["M9", 284.691, 80.765], ["M9", 274.691, 114.765], ["M9", 274.691, 118.765], ["M9", 274.691, 122.765], ["M9", 274.691, 126.765], ["M9", 274.691, 130.765], ["M9", 279.691, 114.765], ["M9", 279.691, 118.765], ["M9", 279.691, 122.765], ["M9", 279.691, 126.765], ["M9", 279.691, 130.765], ["M9", 284.691, 114.765], ["M9", 284.691, 118.765], ["M9", 284.691, 122.765], ["M9", 284.691, 126.765], ["M9", 284.691, 130.765], ["M9", 374.691, 14.765], ["M9", 374.691, 18.765], ["M9", 374.691, 22.765], ["M9", 374.691, 26.765], ["M9", 374.691, 30.765], ["M9", 379.691, 14.765], ["M9", 379.691, 18.765], ["M9", 379.691, 22.765], ["M9", 379.691, 26.765], ["M9", 379.691, 30.765], ["M9", 384.691, 14.765], ["M9", 384.691, 18.765], ["M9", 384.691, 22.765], ["M9", 384.691, 26.765], ["M9", 384.691, 30.765], ["M9", 374.691, 64.765], ["M9", 374.691, 68.765], ["M9", 374.691, 72.765], ["M9", 374.691, 76.765], ["M9", 374.691, 80.765], ["M9", 379.691, 64.765], ["M9", 379.691, 68.765], ["M9", 379.691, 72.765], ["M9", 379.691, 76.765], ["M9", 379.691, 80.765], ["M9", 384.691, 64.765], ["M9", 384.691, 68.765], ["M9", 384.691, 72.765], ["M9", 384.691, 76.765], ["M9", 384.691, 80.765], ["M9", 374.691, 114.765], ["M9", 374.691, 118.765], ["M9", 374.691, 122.765], ["M9", 374.691, 126.765], ["M9", 374.691, 130.765], ["M9", 379.691, 114.765], ["M9", 379.691, 118.765], ["M9", 379.691, 122.765], ["M9", 379.691, 126.765], ["M9", 379.691, 130.765], ["M9", 384.691, 114.765], ["M9", 384.691, 118.765], ["M9", 384.691, 122.765], ["M9", 384.691, 126.765], ["M9", 384.691, 130.765], ["M9", 474.691, 14.765], ["M9", 474.691, 18.765], ["M9", 474.691, 22.765], ["M9", 474.691, 26.765], ["M9", 474.691, 30.765], ["M9", 479.691, 14.765], ["M9", 479.691, 18.765], ["M9", 479.691, 22.765], ["M9", 479.691, 26.765], ["M9", 479.691, 30.765], ["M9", 484.691, 14.765], ["M9", 484.691, 18.765], ["M9", 484.691, 22.765], ["M9", 484.691, 26.765], ["M9", 484.691, 30.765], ["M9", 474.691, 64.765], ["M9", 474.691, 68.765], ["M9", 474.691, 72.765], ["M9", 474.691, 76.765], ["M9", 474.691, 80.765], ["M9", 479.691, 64.765], ["M9", 479.691, 68.765], ["M9", 479.691, 72.765], ["M9", 479.691, 76.765], ["M9", 479.691, 80.765], ["M9", 484.691, 64.765], ["M9", 484.691, 68.765], ["M9", 484.691, 72.765], ["M9", 484.691, 76.765], ["M9", 484.691, 80.765], ["M9", 474.691, 114.765], ["M9", 474.691, 118.765], ["M9", 474.691, 122.765], ["M9", 474.691, 126.765], ["M9", 474.691, 130.765], ["M9", 479.691, 114.765], ["M9", 479.691, 118.765], ["M9", 479.691, 122.765], ["M9", 479.691, 126.765], ["M9", 479.691, 130.765], ["M9", 484.691, 114.765], ["M9", 484.691, 118.765], ["M9", 484.691, 122.765], ["M9", 484.691, 126.765], ["M9", 484.691, 130.765]]
sources.VSS = [["M9", 24.691, 14.765], ["M9", 24.691, 18.765], ["M9", 24.691, 22.765], ["M9", 24.691, 26.765], ["M9", 24.691, 30.765], ["M9", 29.691, 14.765], ["M9", 29.691, 18.765], ["M9", 29.691, 22.765], ["M9", 29.691, 26.765], ["M9", 29.691, 30.765], ["M9", 34.691, 14.765], ["M9", 34.691, 18.765], ["M9", 34.691, 22.765], ["M9", 34.691, 26.765], ["M9", 34.691, 30.765], ["M9", 24.691, 64.765], ["M9", 24.691, 68.765], ["M9", 24.691, 72.765], ["M9", 24.691, 76.765], ["M9", 24.691, 80.765], ["M9", 29.691, 64.765], ["M9", 29.691, 68.765], ["M9", 29.691, 72.765], ["M9", 29.691, 76.765], ["M9", 29.691, 80.765], ["M9", 34.691, 64.765], ["M9", 34.691, 68.765], ["M9", 34.691, 72.765], ["M9", 34.691, 76.765], ["M9", 34.691, 80.765], ["M9", 24.691, 114.765], ["M9", 24.691, 118.765], ["M9", 24.691, 122.765], ["M9", 24.691, 126.765], ["M9", 24.691, 130.765], ["M9", 29.691, 114.765], ["M9", 29.691, 118.765], ["M9", 29.691, 122.765], ["M9", 29.691, 126.765], ["M9", 29.691, 130.765], ["M9", 34.691, 114.765], ["M9", 34.691, 118.765], ["M9", 34.691, 122.765], ["M9", 34.691, 126.765], ["M9", 34.691, 130.765], ["M9", 124.691, 14.765], ["M9", 124.691, 18.765], ["M9", 124.691, 22.765], ["M9", 124.691, 26.765], ["M9", 124.691, 30.765], ["M9", 129.691, 14.765], ["M9", 129.691, 18.765], ["M9", 129.691, 22.765], ["M9", 129.691, 26.765], ["M9", 129.691, 30.765], ["M9", 134.691, 14.765], ["M9", 134.691, 18.765], ["M9", 134.691, 22.765], ["M9", 134.691, 26.765], ["M9", 134.691, 30.765], ["M9", 124.691, 64.765], ["M9", 124.691, 68.765], ["M9", 124.691, 72.765], ["M9", 124.691, 76.765], ["M9", 124.691, 80.765], ["M9", 129.691, 64.765], ["M9", 129.691, 68.765], ["M9", 129.691, 72.765], ["M9", 129.691, 76.765], ["M9", 129.691, 80.765], ["M9", 134.691, 64.765], ["M9", 134.691, 68.765], ["M9", 134.691, 72.765], ["M9", 134.691, 76.765], ["M9", 134.691, 80.765], ["M9", 124.691, 114.765], ["M9", 124.691, 118.765], ["M9", 124.691, 122.765], ["M9", 124.691, 126.765], ["M9", 124.691, 130.765], ["M9", 129.691, 114.765], ["M9", 129.691, 118.765], ["M9", 129.691, 122.765], ["M9", 129.691, 126.765], ["M9", 129.691, 130.765], ["M9", 134.691, 114.765], ["M9", 134.691, 118.765], ["M9", 134.691, 122.765], ["M9", 134.691, 126.765], ["M9", 134.691, 130.765], ["M9", 224.691, 14.765], ["M9", 224.691, 18.765], ["M9", 224.691, 22.765], ["M9", 224.691, 26.765], ["M9", 224.691, 30.765], ["M9", 229.691, 14.765], ["M9", 229.691, 18.765], ["M9", 229.691, 22.765], ["M9", 229.691, 26.765], ["M9", 229.691, 30.765], ["M9", 234.691, 14.765], ["M9", 234.691, 18.765], ["M9", 234.691, 22.765], ["M9", 234.691, 26.765], ["M9", 234.691, 30.765], ["M9", 224.691, 64.765], ["M9", 224.691, 68.765], ["M9", 224.691, 72.765], ["M9", 224.691, 76.765], ["M9", 224.691, 80.765], ["M9", 229.691, 64.765], ["M9", 229.691, 68.765], ["M9", 229.691, 72.765], ["M9", 229.691, 76.765], ["M9", 229.691, 80.765], ["M9", 234.691, 64.765], ["M9", 234.691, 68.765], ["M9", 234.691, 72.765], ["M9", 234.691, 76.765], ["M9", 234.691, 80.765], ["M9", 224.691, 114.765], ["M9", 224.691, 118.765], ["M9", 224.691, 122.765], ["M9", 224.691, 126.765], ["M9", 224.691, 130.765], ["M9", 229.691, 114.765], ["M9", 229.691, 118.765], ["M9", 229.691, 122.765], ["M9", 229.691, 126.765], ["M9", 229.691, 130.765], ["M9", 234.691, 114.765], ["M9", 234.691, 118.765], ["M9", 234.691, 122.765], ["M9", 234.691, 126.765], ["M9", 234.691, 130.765], ["M9", 324.691, 14.765], ["M9", 324.691, 18.765], ["M9", 324.691, 22.765], ["M9", 324.691, 26.765], ["M9", 324.691, 30.765], ["M9", 329.691, 14.765], ["M9", 329.691, 18.765], ["M9", 329.691, 22.765], ["M9", 329.691, 26.765], ["M9", 329.691, 30.765], ["M9", 334.691, 14.765], ["M9", 334.691, 18.765], ["M9", 334.691, 22.765], ["M9", 334.691, 26.765], ["M9", 334.691, 30.765], ["M9", 324.691, 64.765], ["M9", 324.691, 68.765], ["M9", 324.691, 72.765], ["M9", 324.691, 76.765], ["M9", 324.691, 80.765], ["M9", 329.691, 64.765], ["M9", 329.691, 68.765], ["M9", 329.691, 72.765], ["M9", 329.691, 76.765], ["M9", 329.691, 80.765], ["M9", 334.691, 64.765], ["M9", 334.691, 68.765], ["M9", 334.691, 72.765], ["M9", 334.691, 76.765], ["M9", 334.691, 80.765], ["M9", 324.691, 114.765], ["M9", 324.691, 118.765], ["M9", 324.691, 122.765], ["M9", 324.691, 126.765], ["M9", 324.691, 130.765], ["M9", 329.691, 114.765], ["M9", 329.691, 118.765], ["M9", 329.691, 122.765], ["M9", 329.691, 126.765], ["M9", 329.691, 130.765], ["M9", 334.691, 114.765], ["M9", 334.691, 118.765], ["M9", 334.691, 122.765], ["M9", 334.691, 126.765], ["M9", 334.691, 130.765], ["M9", 424.691, 14.765], ["M9", 424.691, 18.765], ["M9", 424.691, 22.765], ["M9", 424.691, 26.765], ["M9", 424.691, 30.765], ["M9", 429.691, 14.765], ["M9", 429.691, 18.765], ["M9", 429.691, 22.765], ["M9", 429.691, 26.765], ["M9", 429.691, 30.765], ["M9", 434.691, 14.765], ["M9", 434.691, 18.765], ["M9", 434.691, 22.765], ["M9", 434.691, 26.765], ["M9", 434.691, 30.765], ["M9", 424.691, 64.765], ["M9", 424.691, 68.765], ["M9", 424.691, 72.765], ["M9", 424.691, 76.765], ["M9", 424.691, 80.765], ["M9", 429.691, 64.765], ["M9", 429.691, 68.765], ["M9", 429.691, 72.765], ["M9", 429.691, 76.765], ["M9", 429.691, 80.765], ["M9", 434.691, 64.765], ["M9", 434.691, 68.765], ["M9", 434.691, 72.765], ["M9", 434.691, 76.765], ["M9", 434.691, 80.765], ["M9", 424.691, 114.765], ["M9", 424.691, 118.765], ["M9", 424.691, 122.765], ["M9", 424.691, 126.765], ["M9", 424.691, 130.765], ["M9", 429.691, 114.765], ["M9", 429.691, 118.765], ["M9", 429.691, 122.765], ["M9", 429.691, 126.765], ["M9", 429.691, 130.765], ["M9", 434.691, 114.765], ["M9", 434.691, 118.765], ["M9", 434.691, 122.765], ["M9", 434.691, 126.765], ["M9", 434.691, 130.765]]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between core_clk and regs_clk; transparent while the clock is low, they hold the last bit of the earlier domain for half a cycle"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every register access is answered OKAY: unmapped addresses read 0 and ignore writes, as the register map in the interface description states"
