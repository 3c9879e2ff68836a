include = "signoff/trg.limits.toml"
design = "design.json"

[files]
synth = "build/trg/synth/trg.v"
def = "build/trg/final.def"
gds = "build/trg/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trg_capture.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and output gates are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through their domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester holds the resets still around each capture"

# TESTER TIMING
# In the test modes the tester drives and strobes the pins that no functional clock times, on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
