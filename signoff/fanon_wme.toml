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
sources.VDD = [["M9", 25.004, 14.765], ["M9", 25.004, 18.765], ["M9", 25.004, 22.765], ["M9", 25.004, 26.765], ["M9", 25.004, 30.765], ["M9", 31.254, 14.765], ["M9", 31.254, 18.765], ["M9", 31.254, 22.765], ["M9", 31.254, 26.765], ["M9", 31.254, 30.765], ["M9", 37.504, 14.765], ["M9", 37.504, 18.765], ["M9", 37.504, 22.765], ["M9", 37.504, 26.765], ["M9", 37.504, 30.765], ["M9", 25.004, 114.765], ["M9", 25.004, 118.765], ["M9", 25.004, 122.765], ["M9", 25.004, 126.765], ["M9", 25.004, 130.765], ["M9", 31.254, 114.765], ["M9", 31.254, 118.765], ["M9", 31.254, 122.765], ["M9", 31.254, 126.765], ["M9", 31.254, 130.765], ["M9", 37.504, 114.765], ["M9", 37.504, 118.765], ["M9", 37.504, 122.765], ["M9", 37.504, 126.765], ["M9", 37.504, 130.765], ["M9", 75.004, 64.765], ["M9", 75.004, 68.765], ["M9", 75.004, 72.765], ["M9", 75.004, 76.765], ["M9", 75.004, 80.765], ["M9", 81.254, 64.765], ["M9", 81.254, 68.765], ["M9", 81.254, 72.765], ["M9", 81.254, 76.765], ["M9", 81.254, 80.765], ["M9", 87.504, 64.765], ["M9", 87.504, 68.765], ["M9", 87.504, 72.765], ["M9", 87.504, 76.765], ["M9", 87.504, 80.765], ["M9", 125.004, 14.765], ["M9", 125.004, 18.765], ["M9", 125.004, 22.765], ["M9", 125.004, 26.765], ["M9", 125.004, 30.765], ["M9", 131.254, 14.765], ["M9", 131.254, 18.765], ["M9", 131.254, 22.765], ["M9", 131.254, 26.765], ["M9", 131.254, 30.765], ["M9", 137.504, 14.765], ["M9", 137.504, 18.765], ["M9", 137.504, 22.765], ["M9", 137.504, 26.765], ["M9", 137.504, 30.765], ["M9", 125.004, 114.765], ["M9", 125.004, 118.765], ["M9", 125.004, 122.765], ["M9", 125.004, 126.765], ["M9", 125.004, 130.765], ["M9", 131.254, 114.765], ["M9", 131.254, 118.765], ["M9", 131.254, 122.765], ["M9", 131.254, 126.765], ["M9", 131.254, 130.765], ["M9", 137.504, 114.765], ["M9", 137.504, 118.765], ["M9", 137.504, 122.765], ["M9", 137.504, 126.765], ["M9", 137.504, 130.765], ["M9", 175.004, 64.765], ["M9", 175.004, 68.765], ["M9", 175.004, 72.765], ["M9", 175.004, 76.765], ["M9", 175.004, 80.765], ["M9", 181.254, 64.765], ["M9", 181.254, 68.765], ["M9", 181.254, 72.765], ["M9", 181.254, 76.765], ["M9", 181.254, 80.765], ["M9", 187.504, 64.765], ["M9", 187.504, 68.765], ["M9", 187.504, 72.765], ["M9", 187.504, 76.765], ["M9", 187.504, 80.765], ["M9", 225.004, 14.765], ["M9", 225.004, 18.765], ["M9", 225.004, 22.765], ["M9", 225.004, 26.765], ["M9", 225.004, 30.765], ["M9", 231.254, 14.765], ["M9", 231.254, 18.765], ["M9", 231.254, 22.765], ["M9", 231.254, 26.765], ["M9", 231.254, 30.765], ["M9", 237.504, 14.765], ["M9", 237.504, 18.765], ["M9", 237.504, 22.765], ["M9", 237.504, 26.765], ["M9", 237.504, 30.765], ["M9", 225.004, 114.765], ["M9", 225.004, 118.765], ["M9", 225.004, 122.765], ["M9", 225.004, 126.765], ["M9", 225.004, 130.765], ["M9", 231.254, 114.765], ["M9", 231.254, 118.765], ["M9", 231.254, 122.765], ["M9", 231.254, 126.765], ["M9", 231.254, 130.765], ["M9", 237.504, 114.765], ["M9", 237.504, 118.765], ["M9", 237.504, 122.765], ["M9", 237.504, 126.765], ["M9", 237.504, 130.765], ["M9", 275.004, 64.765], ["M9", 275.004, 68.765], ["M9", 275.004, 72.765], ["M9", 275.004, 76.765], ["M9", 275.004, 80.765], ["M9", 281.254, 64.765], ["M9", 281.254, 68.765], ["M9", 281.254, 72.765], ["M9", 281.254, 76.765], ["M9", 281.254, 80.765], ["M9", 287.504, 64.765], ["M9", 287.504, 68.765], ["M9", 287.504, 72.765], ["M9", 287.504, 76.765], ["M9", 287.504, 80.765], ["M9", 325.004, 14.765], ["M9", 325.004, 18.765], ["M9", 325.004, 22.765], ["M9", 325.004, 26.765], ["M9", 325.004, 30.765], ["M9", 331.254, 14.765], ["M9", 331.254, 18.765], ["M9", 331.254, 22.765], ["M9", 331.254, 26.765], ["M9", 331.254, 30.765], ["M9", 337.504, 14.765], ["M9", 337.504, 18.765], ["M9", 337.504, 22.765], ["M9", 337.504, 26.765], ["M9", 337.504, 30.765], ["M9", 325.004, 114.765], ["M9", 325.004, 118.765], ["M9", 325.004, 122.765], ["M9", 325.004, 126.765], ["M9", 325.004, 130.765], ["M9", 331.254, 114.765], ["M9", 331.254, 118.765], ["M9", 331.254, 122.765], ["M9", 331.254, 126.765], ["M9", 331.254, 130.765], ["M9", 337.504, 114.765], ["M9", 337.504, 118.765], ["M9", 337.504, 122.765], ["M9", 337.504, 126.765], ["M9", 337.504, 130.765], ["M9", 375.004, 64.765], ["M9", 375.004, 68.765], ["M9", 375.004, 72.765], ["M9", 375.004, 76.765], ["M9", 375.004, 80.765], ["M9", 381.254, 64.765], ["M9", 381.254, 68.765], ["M9", 381.254, 72.765], ["M9", 381.254, 76.765], ["M9", 381.254, 80.765], ["M9", 387.504, 64.765], ["M9", 387.504, 68.765], ["M9", 387.504, 72.765], ["M9", 387.504, 76.765], ["M9", 387.504, 80.765], ["M9", 425.004, 14.765], ["M9", 425.004, 18.765], ["M9", 425.004, 22.765], ["M9", 425.004, 26.765], ["M9", 425.004, 30.765], ["M9", 431.254, 14.765], ["M9", 431.254, 18.765], ["M9", 431.254, 22.765], ["M9", 431.254, 26.765], ["M9", 431.254, 30.765], ["M9", 437.504, 14.765], ["M9", 437.504, 18.765], ["M9", 437.504, 22.765], ["M9", 437.504, 26.765], ["M9", 437.504, 30.765], ["M9", 425.004, 114.765], ["M9", 425.004, 118.765], ["M9", 425.004, 122.765], ["M9", 425.004, 126.765], ["M9", 425.004, 130.765], ["M9", 431.254, 114.765], ["M9", 431.254, 118.765], ["M9", 431.254, 122.765], ["M9", 431.254, 126.765], ["M9", 431.254, 130.765], ["M9", 437.504, 114.765], ["M9", 437.504, 118.765], ["M9", 437.504, 122.765], ["M9", 437.504, 126.765], ["M9", 437.504, 130.765], ["M9", 475.004, 64.765], ["M9", 475.004, 68.765], ["M9", 475.004, 72.765], ["M9", 475.004, 76.765], ["M9", 475.004, 80.765], ["M9", 481.254, 64.765], ["M9", 481.254, 68.765], ["M9", 481.254, 72.765], ["M9", 481.254, 76.765], ["M9", 481.254, 80.765], ["M9", 487.504, 64.765], ["M9", 487.504, 68.765], ["M9", 487.504, 72.765], ["M9", 487.504, 76.765], ["M9", 487.504, 80.765]]
sources.VSS = [["M9", 21.879, 64.765], ["M9", 21.879, 68.765], ["M9", 21.879, 72.765], ["M9", 21.879, 76.765], ["M9", 21.879, 80.765], ["M9", 28.129, 64.765], ["M9", 28.129, 68.765], ["M9", 28.129, 72.765], ["M9", 28.129, 76.765], ["M9", 28.129, 80.765], ["M9", 34.379, 64.765], ["M9", 34.379, 68.765], ["M9", 34.379, 72.765], ["M9", 34.379, 76.765], ["M9", 34.379, 80.765], ["M9", 71.879, 14.765], ["M9", 71.879, 18.765], ["M9", 71.879, 22.765], ["M9", 71.879, 26.765], ["M9", 71.879, 30.765], ["M9", 78.129, 14.765], ["M9", 78.129, 18.765], ["M9", 78.129, 22.765], ["M9", 78.129, 26.765], ["M9", 78.129, 30.765], ["M9", 84.379, 14.765], ["M9", 84.379, 18.765], ["M9", 84.379, 22.765], ["M9", 84.379, 26.765], ["M9", 84.379, 30.765], ["M9", 71.879, 114.765], ["M9", 71.879, 118.765], ["M9", 71.879, 122.765], ["M9", 71.879, 126.765], ["M9", 71.879, 130.765], ["M9", 78.129, 114.765], ["M9", 78.129, 118.765], ["M9", 78.129, 122.765], ["M9", 78.129, 126.765], ["M9", 78.129, 130.765], ["M9", 84.379, 114.765], ["M9", 84.379, 118.765], ["M9", 84.379, 122.765], ["M9", 84.379, 126.765], ["M9", 84.379, 130.765], ["M9", 121.879, 64.765], ["M9", 121.879, 68.765], ["M9", 121.879, 72.765], ["M9", 121.879, 76.765], ["M9", 121.879, 80.765], ["M9", 128.129, 64.765], ["M9", 128.129, 68.765], ["M9", 128.129, 72.765], ["M9", 128.129, 76.765], ["M9", 128.129, 80.765], ["M9", 134.379, 64.765], ["M9", 134.379, 68.765], ["M9", 134.379, 72.765], ["M9", 134.379, 76.765], ["M9", 134.379, 80.765], ["M9", 171.879, 14.765], ["M9", 171.879, 18.765], ["M9", 171.879, 22.765], ["M9", 171.879, 26.765], ["M9", 171.879, 30.765], ["M9", 178.129, 14.765], ["M9", 178.129, 18.765], ["M9", 178.129, 22.765], ["M9", 178.129, 26.765], ["M9", 178.129, 30.765], ["M9", 184.379, 14.765], ["M9", 184.379, 18.765], ["M9", 184.379, 22.765], ["M9", 184.379, 26.765], ["M9", 184.379, 30.765], ["M9", 171.879, 114.765], ["M9", 171.879, 118.765], ["M9", 171.879, 122.765], ["M9", 171.879, 126.765], ["M9", 171.879, 130.765], ["M9", 178.129, 114.765], ["M9", 178.129, 118.765], ["M9", 178.129, 122.765], ["M9", 178.129, 126.765], ["M9", 178.129, 130.765], ["M9", 184.379, 114.765], ["M9", 184.379, 118.765], ["M9", 184.379, 122.765], ["M9", 184.379, 126.765], ["M9", 184.379, 130.765], ["M9", 221.879, 64.765], ["M9", 221.879, 68.765], ["M9", 221.879, 72.765], ["M9", 221.879, 76.765], ["M9", 221.879, 80.765], ["M9", 228.129, 64.765], ["M9", 228.129, 68.765], ["M9", 228.129, 72.765], ["M9", 228.129, 76.765], ["M9", 228.129, 80.765], ["M9", 234.379, 64.765], ["M9", 234.379, 68.765], ["M9", 234.379, 72.765], ["M9", 234.379, 76.765], ["M9", 234.379, 80.765], ["M9", 271.879, 14.765], ["M9", 271.879, 18.765], ["M9", 271.879, 22.765], ["M9", 271.879, 26.765], ["M9", 271.879, 30.765], ["M9", 278.129, 14.765], ["M9", 278.129, 18.765], ["M9", 278.129, 22.765], ["M9", 278.129, 26.765], ["M9", 278.129, 30.765], ["M9", 284.379, 14.765], ["M9", 284.379, 18.765], ["M9", 284.379, 22.765], ["M9", 284.379, 26.765], ["M9", 284.379, 30.765], ["M9", 271.879, 114.765], ["M9", 271.879, 118.765], ["M9", 271.879, 122.765], ["M9", 271.879, 126.765], ["M9", 271.879, 130.765], ["M9", 278.129, 114.765], ["M9", 278.129, 118.765], ["M9", 278.129, 122.765], ["M9", 278.129, 126.765], ["M9", 278.129, 130.765], ["M9", 284.379, 114.765], ["M9", 284.379, 118.765], ["M9", 284.379, 122.765], ["M9", 284.379, 126.765], ["M9", 284.379, 130.765], ["M9", 321.879, 64.765], ["M9", 321.879, 68.765], ["M9", 321.879, 72.765], ["M9", 321.879, 76.765], ["M9", 321.879, 80.765], ["M9", 328.129, 64.765], ["M9", 328.129, 68.765], ["M9", 328.129, 72.765], ["M9", 328.129, 76.765], ["M9", 328.129, 80.765], ["M9", 334.379, 64.765], ["M9", 334.379, 68.765], ["M9", 334.379, 72.765], ["M9", 334.379, 76.765], ["M9", 334.379, 80.765], ["M9", 371.879, 14.765], ["M9", 371.879, 18.765], ["M9", 371.879, 22.765], ["M9", 371.879, 26.765], ["M9", 371.879, 30.765], ["M9", 378.129, 14.765], ["M9", 378.129, 18.765], ["M9", 378.129, 22.765], ["M9", 378.129, 26.765], ["M9", 378.129, 30.765], ["M9", 384.379, 14.765], ["M9", 384.379, 18.765], ["M9", 384.379, 22.765], ["M9", 384.379, 26.765], ["M9", 384.379, 30.765], ["M9", 371.879, 114.765], ["M9", 371.879, 118.765], ["M9", 371.879, 122.765], ["M9", 371.879, 126.765], ["M9", 371.879, 130.765], ["M9", 378.129, 114.765], ["M9", 378.129, 118.765], ["M9", 378.129, 122.765], ["M9", 378.129, 126.765], ["M9", 378.129, 130.765], ["M9", 384.379, 114.765], ["M9", 384.379, 118.765], ["M9", 384.379, 122.765], ["M9", 384.379, 126.765], ["M9", 384.379, 130.765], ["M9", 421.879, 64.765], ["M9", 421.879, 68.765], ["M9", 421.879, 72.765], ["M9", 421.879, 76.765], ["M9", 421.879, 80.765], ["M9", 428.129, 64.765], ["M9", 428.129, 68.765], ["M9", 428.129, 72.765], ["M9", 428.129, 76.765], ["M9", 428.129, 80.765], ["M9", 434.379, 64.765], ["M9", 434.379, 68.765], ["M9", 434.379, 72.765], ["M9", 434.379, 76.765], ["M9", 434.379, 80.765], ["M9", 471.879, 14.765], ["M9", 471.879, 18.765], ["M9", 471.879, 22.765], ["M9", 471.879, 26.765], ["M9", 471.879, 30.765], ["M9", 478.129, 14.765], ["M9", 478.129, 18.765], ["M9", 478.129, 22.765], ["M9", 478.129, 26.765], ["M9", 478.129, 30.765], ["M9", 484.379, 14.765], ["M9", 484.379, 18.765], ["M9", 484.379, 22.765], ["M9", 484.379, 26.765], ["M9", 484.379, 30.765], ["M9", 471.879, 114.765], ["M9", 471.879, 118.765], ["M9", 471.879, 122.765], ["M9", 471.879, 126.765], ["M9", 471.879, 130.765], ["M9", 478.129, 114.765], ["M9", 478.129, 118.765], ["M9", 478.129, 122.765], ["M9", 478.129, 126.765], ["M9", 478.129, 130.765], ["M9", 484.379, 114.765], ["M9", 484.379, 118.765], ["M9", 484.379, 122.765], ["M9", 484.379, 126.765], ["M9", 484.379, 130.765]]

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
modes = ["func", "shift", "capture", "tap"]
reason = "asynchronous resets, each released into its domain through its own two-flop synchronizer; in shift, where scan_en is timed, the reset reaches the first flop through its scan multiplexer, and both synchronizers run on core_clk"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP flops asynchronously and is released while TMS is high, so the controller stays in Test-Logic-Reset whichever tck edge meets the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*"]
gated_by = ["u_core_rst_sync.rst_out_n*"]
reason = "BIST request level of the four-phase handshake, updated at the falling edge of tck in Update-DR, two flops in the BIST controller"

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
reason = "written through the TAP (at the falling edge of tck in Update-DR) before a test mode starts and held for the whole mode, and each mode's constraints hold it by case analysis"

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
