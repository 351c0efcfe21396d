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
sources.VDD = [["M9", 71.370, 13.820], ["M9", 71.370, 17.820], ["M9", 71.370, 21.820], ["M9", 71.370, 25.820], ["M9", 71.370, 29.820], ["M9", 76.370, 13.820], ["M9", 76.370, 17.820], ["M9", 76.370, 21.820], ["M9", 76.370, 25.820], ["M9", 76.370, 29.820], ["M9", 81.370, 13.820], ["M9", 81.370, 17.820], ["M9", 81.370, 21.820], ["M9", 81.370, 25.820], ["M9", 81.370, 29.820], ["M9", 71.370, 63.820], ["M9", 71.370, 67.820], ["M9", 71.370, 71.820], ["M9", 71.370, 75.820], ["M9", 71.370, 79.820], ["M9", 76.370, 63.820], ["M9", 76.370, 67.820], ["M9", 76.370, 71.820], ["M9", 76.370, 75.820], ["M9", 76.370, 79.820], ["M9", 81.370, 63.820], ["M9", 81.370, 67.820], ["M9", 81.370, 71.820], ["M9", 81.370, 75.820], ["M9", 81.370, 79.820], ["M9", 71.370, 113.820], ["M9", 71.370, 117.820], ["M9", 71.370, 121.820], ["M9", 71.370, 125.820], ["M9", 71.370, 129.820], ["M9", 76.370, 113.820], ["M9", 76.370, 117.820], ["M9", 76.370, 121.820], ["M9", 76.370, 125.820], ["M9", 76.370, 129.820], ["M9", 81.370, 113.820], ["M9", 81.370, 117.820], ["M9", 81.370, 121.820], ["M9", 81.370, 125.820], ["M9", 81.370, 129.820], ["M9", 171.370, 13.820], ["M9", 171.370, 17.820], ["M9", 171.370, 21.820], ["M9", 171.370, 25.820], ["M9", 171.370, 29.820], ["M9", 176.370, 13.820], ["M9", 176.370, 17.820], ["M9", 176.370, 21.820], ["M9", 176.370, 25.820], ["M9", 176.370, 29.820], ["M9", 181.370, 13.820], ["M9", 181.370, 17.820], ["M9", 181.370, 21.820], ["M9", 181.370, 25.820], ["M9", 181.370, 29.820], ["M9", 171.370, 63.820], ["M9", 171.370, 67.820], ["M9", 171.370, 71.820], ["M9", 171.370, 75.820], ["M9", 171.370, 79.820], ["M9", 176.370, 63.820], ["M9", 176.370, 67.820], ["M9", 176.370, 71.820], ["M9", 176.370, 75.820], ["M9", 176.370, 79.820], ["M9", 181.370, 63.820], ["M9", 181.370, 67.820], ["M9", 181.370, 71.820], ["M9", 181.370, 75.820], ["M9", 181.370, 79.820], ["M9", 171.370, 113.820], ["M9", 171.370, 117.820], ["M9", 171.370, 121.820], ["M9", 171.370, 125.820], ["M9", 171.370, 129.820], ["M9", 176.370, 113.820], ["M9", 176.370, 117.820], ["M9", 176.370, 121.820], ["M9", 176.370, 125.820], ["M9", 176.370, 129.820], ["M9", 181.370, 113.820], ["M9", 181.370, 117.820], ["M9", 181.370, 121.820], ["M9", 181.370, 125.820], ["M9", 181.370, 129.820], ["M9", 271.370, 13.820], ["M9", 271.370, 17.820], ["M9", 271.370, 21.820], ["M9", 271.370, 25.820], ["M9", 271.370, 29.820], ["M9", 276.370, 13.820], ["M9", 276.370, 17.820], ["M9", 276.370, 21.820], ["M9", 276.370, 25.820], ["M9", 276.370, 29.820], ["M9", 281.370, 13.820], ["M9", 281.370, 17.820], ["M9", 281.370, 21.820], ["M9", 281.370, 25.820], ["M9", 281.370, 29.820], ["M9", 271.370, 63.820], ["M9", 271.370, 67.820], ["M9", 271.370, 71.820], ["M9", 271.370, 75.820], ["M9", 271.370, 79.820], ["M9", 276.370, 63.820], ["M9", 276.370, 67.820], ["M9", 276.370, 71.820], ["M9", 276.370, 75.820], ["M9", 276.370, 79.820], ["M9", 281.370, 63.820], ["M9", 281.370, 67.820], ["M9", 281.370, 71.820], ["M9", 281.370, 75.820], ["M9", 281.370, 79.820], ["M9", 271.370, 113.820], ["M9", 271.370, 117.820], ["M9", 271.370, 121.820], ["M9", 271.370, 125.820], ["M9", 271.370, 129.820], ["M9", 276.370, 113.820], ["M9", 276.370, 117.820], ["M9", 276.370, 121.820], ["M9", 276.370, 125.820], ["M9", 276.370, 129.820], ["M9", 281.370, 113.820], ["M9", 281.370, 117.820], ["M9", 281.370, 121.820], ["M9", 281.370, 125.820], ["M9", 281.370, 129.820], ["M9", 371.370, 13.820], ["M9", 371.370, 17.820], ["M9", 371.370, 21.820], ["M9", 371.370, 25.820], ["M9", 371.370, 29.820], ["M9", 376.370, 13.820], ["M9", 376.370, 17.820], ["M9", 376.370, 21.820], ["M9", 376.370, 25.820], ["M9", 376.370, 29.820], ["M9", 381.370, 13.820], ["M9", 381.370, 17.820], ["M9", 381.370, 21.820], ["M9", 381.370, 25.820], ["M9", 381.370, 29.820], ["M9", 371.370, 63.820], ["M9", 371.370, 67.820], ["M9", 371.370, 71.820], ["M9", 371.370, 75.820], ["M9", 371.370, 79.820], ["M9", 376.370, 63.820], ["M9", 376.370, 67.820], ["M9", 376.370, 71.820], ["M9", 376.370, 75.820], ["M9", 376.370, 79.820], ["M9", 381.370, 63.820], ["M9", 381.370, 67.820], ["M9", 381.370, 71.820], ["M9", 381.370, 75.820], ["M9", 381.370, 79.820], ["M9", 371.370, 113.820], ["M9", 371.370, 117.820], ["M9", 371.370, 121.820], ["M9", 371.370, 125.820], ["M9", 371.370, 129.820], ["M9", 376.370, 113.820], ["M9", 376.370, 117.820], ["M9", 376.370, 121.820], ["M9", 376.370, 125.820], ["M9", 376.370, 129.820], ["M9", 381.370, 113.820], ["M9", 381.370, 117.820], ["M9", 381.370, 121.820], ["M9", 381.370, 125.820], ["M9", 381.370, 129.820], ["M9", 471.370, 13.820], ["M9", 471.370, 17.820], ["M9", 471.370, 21.820], ["M9", 471.370, 25.820], ["M9", 471.370, 29.820], ["M9", 476.370, 13.820], ["M9", 476.370, 17.820], ["M9", 476.370, 21.820], ["M9", 476.370, 25.820], ["M9", 476.370, 29.820], ["M9", 481.370, 13.820], ["M9", 481.370, 17.820], ["M9", 481.370, 21.820], ["M9", 481.370, 25.820], ["M9", 481.370, 29.820], ["M9", 471.370, 63.820], ["M9", 471.370, 67.820], ["M9", 471.370, 71.820], ["M9", 471.370, 75.820], ["M9", 471.370, 79.820], ["M9", 476.370, 63.820], ["M9", 476.370, 67.820], ["M9", 476.370, 71.820], ["M9", 476.370, 75.820], ["M9", 476.370, 79.820], ["M9", 481.370, 63.820], ["M9", 481.370, 67.820], ["M9", 481.370, 71.820], ["M9", 481.370, 75.820], ["M9", 481.370, 79.820], ["M9", 471.370, 113.820], ["M9", 471.370, 117.820], ["M9", 471.370, 121.820], ["M9", 471.370, 125.820], ["M9", 471.370, 129.820], ["M9", 476.370, 113.820], ["M9", 476.370, 117.820], ["M9", 476.370, 121.820], ["M9", 476.370, 125.820], ["M9", 476.370, 129.820], ["M9", 481.370, 113.820], ["M9", 481.370, 117.820], ["M9", 481.370, 121.820], ["M9", 481.370, 125.820], ["M9", 481.370, 129.820]]
sources.VSS = [["M9", 21.370, 13.820], ["M9", 21.370, 17.820], ["M9", 21.370, 21.820], ["M9", 21.370, 25.820], ["M9", 21.370, 29.820], ["M9", 26.370, 13.820], ["M9", 26.370, 17.820], ["M9", 26.370, 21.820], ["M9", 26.370, 25.820], ["M9", 26.370, 29.820], ["M9", 31.370, 13.820], ["M9", 31.370, 17.820], ["M9", 31.370, 21.820], ["M9", 31.370, 25.820], ["M9", 31.370, 29.820], ["M9", 21.370, 63.820], ["M9", 21.370, 67.820], ["M9", 21.370, 71.820], ["M9", 21.370, 75.820], ["M9", 21.370, 79.820], ["M9", 26.370, 63.820], ["M9", 26.370, 67.820], ["M9", 26.370, 71.820], ["M9", 26.370, 75.820], ["M9", 26.370, 79.820], ["M9", 31.370, 63.820], ["M9", 31.370, 67.820], ["M9", 31.370, 71.820], ["M9", 31.370, 75.820], ["M9", 31.370, 79.820], ["M9", 21.370, 113.820], ["M9", 21.370, 117.820], ["M9", 21.370, 121.820], ["M9", 21.370, 125.820], ["M9", 21.370, 129.820], ["M9", 26.370, 113.820], ["M9", 26.370, 117.820], ["M9", 26.370, 121.820], ["M9", 26.370, 125.820], ["M9", 26.370, 129.820], ["M9", 31.370, 113.820], ["M9", 31.370, 117.820], ["M9", 31.370, 121.820], ["M9", 31.370, 125.820], ["M9", 31.370, 129.820], ["M9", 121.370, 13.820], ["M9", 121.370, 17.820], ["M9", 121.370, 21.820], ["M9", 121.370, 25.820], ["M9", 121.370, 29.820], ["M9", 126.370, 13.820], ["M9", 126.370, 17.820], ["M9", 126.370, 21.820], ["M9", 126.370, 25.820], ["M9", 126.370, 29.820], ["M9", 131.370, 13.820], ["M9", 131.370, 17.820], ["M9", 131.370, 21.820], ["M9", 131.370, 25.820], ["M9", 131.370, 29.820], ["M9", 121.370, 63.820], ["M9", 121.370, 67.820], ["M9", 121.370, 71.820], ["M9", 121.370, 75.820], ["M9", 121.370, 79.820], ["M9", 126.370, 63.820], ["M9", 126.370, 67.820], ["M9", 126.370, 71.820], ["M9", 126.370, 75.820], ["M9", 126.370, 79.820], ["M9", 131.370, 63.820], ["M9", 131.370, 67.820], ["M9", 131.370, 71.820], ["M9", 131.370, 75.820], ["M9", 131.370, 79.820], ["M9", 121.370, 113.820], ["M9", 121.370, 117.820], ["M9", 121.370, 121.820], ["M9", 121.370, 125.820], ["M9", 121.370, 129.820], ["M9", 126.370, 113.820], ["M9", 126.370, 117.820], ["M9", 126.370, 121.820], ["M9", 126.370, 125.820], ["M9", 126.370, 129.820], ["M9", 131.370, 113.820], ["M9", 131.370, 117.820], ["M9", 131.370, 121.820], ["M9", 131.370, 125.820], ["M9", 131.370, 129.820], ["M9", 221.370, 13.820], ["M9", 221.370, 17.820], ["M9", 221.370, 21.820], ["M9", 221.370, 25.820], ["M9", 221.370, 29.820], ["M9", 226.370, 13.820], ["M9", 226.370, 17.820], ["M9", 226.370, 21.820], ["M9", 226.370, 25.820], ["M9", 226.370, 29.820], ["M9", 231.370, 13.820], ["M9", 231.370, 17.820], ["M9", 231.370, 21.820], ["M9", 231.370, 25.820], ["M9", 231.370, 29.820], ["M9", 221.370, 63.820], ["M9", 221.370, 67.820], ["M9", 221.370, 71.820], ["M9", 221.370, 75.820], ["M9", 221.370, 79.820], ["M9", 226.370, 63.820], ["M9", 226.370, 67.820], ["M9", 226.370, 71.820], ["M9", 226.370, 75.820], ["M9", 226.370, 79.820], ["M9", 231.370, 63.820], ["M9", 231.370, 67.820], ["M9", 231.370, 71.820], ["M9", 231.370, 75.820], ["M9", 231.370, 79.820], ["M9", 221.370, 113.820], ["M9", 221.370, 117.820], ["M9", 221.370, 121.820], ["M9", 221.370, 125.820], ["M9", 221.370, 129.820], ["M9", 226.370, 113.820], ["M9", 226.370, 117.820], ["M9", 226.370, 121.820], ["M9", 226.370, 125.820], ["M9", 226.370, 129.820], ["M9", 231.370, 113.820], ["M9", 231.370, 117.820], ["M9", 231.370, 121.820], ["M9", 231.370, 125.820], ["M9", 231.370, 129.820], ["M9", 321.370, 13.820], ["M9", 321.370, 17.820], ["M9", 321.370, 21.820], ["M9", 321.370, 25.820], ["M9", 321.370, 29.820], ["M9", 326.370, 13.820], ["M9", 326.370, 17.820], ["M9", 326.370, 21.820], ["M9", 326.370, 25.820], ["M9", 326.370, 29.820], ["M9", 331.370, 13.820], ["M9", 331.370, 17.820], ["M9", 331.370, 21.820], ["M9", 331.370, 25.820], ["M9", 331.370, 29.820], ["M9", 321.370, 63.820], ["M9", 321.370, 67.820], ["M9", 321.370, 71.820], ["M9", 321.370, 75.820], ["M9", 321.370, 79.820], ["M9", 326.370, 63.820], ["M9", 326.370, 67.820], ["M9", 326.370, 71.820], ["M9", 326.370, 75.820], ["M9", 326.370, 79.820], ["M9", 331.370, 63.820], ["M9", 331.370, 67.820], ["M9", 331.370, 71.820], ["M9", 331.370, 75.820], ["M9", 331.370, 79.820], ["M9", 321.370, 113.820], ["M9", 321.370, 117.820], ["M9", 321.370, 121.820], ["M9", 321.370, 125.820], ["M9", 321.370, 129.820], ["M9", 326.370, 113.820], ["M9", 326.370, 117.820], ["M9", 326.370, 121.820], ["M9", 326.370, 125.820], ["M9", 326.370, 129.820], ["M9", 331.370, 113.820], ["M9", 331.370, 117.820], ["M9", 331.370, 121.820], ["M9", 331.370, 125.820], ["M9", 331.370, 129.820], ["M9", 421.370, 13.820], ["M9", 421.370, 17.820], ["M9", 421.370, 21.820], ["M9", 421.370, 25.820], ["M9", 421.370, 29.820], ["M9", 426.370, 13.820], ["M9", 426.370, 17.820], ["M9", 426.370, 21.820], ["M9", 426.370, 25.820], ["M9", 426.370, 29.820], ["M9", 431.370, 13.820], ["M9", 431.370, 17.820], ["M9", 431.370, 21.820], ["M9", 431.370, 25.820], ["M9", 431.370, 29.820], ["M9", 421.370, 63.820], ["M9", 421.370, 67.820], ["M9", 421.370, 71.820], ["M9", 421.370, 75.820], ["M9", 421.370, 79.820], ["M9", 426.370, 63.820], ["M9", 426.370, 67.820], ["M9", 426.370, 71.820], ["M9", 426.370, 75.820], ["M9", 426.370, 79.820], ["M9", 431.370, 63.820], ["M9", 431.370, 67.820], ["M9", 431.370, 71.820], ["M9", 431.370, 75.820], ["M9", 431.370, 79.820], ["M9", 421.370, 113.820], ["M9", 421.370, 117.820], ["M9", 421.370, 121.820], ["M9", 421.370, 125.820], ["M9", 421.370, 129.820], ["M9", 426.370, 113.820], ["M9", 426.370, 117.820], ["M9", 426.370, 121.820], ["M9", 426.370, 125.820], ["M9", 426.370, 129.820], ["M9", 431.370, 113.820], ["M9", 431.370, 117.820], ["M9", 431.370, 121.820], ["M9", 431.370, 125.820], ["M9", 431.370, 129.820]]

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
