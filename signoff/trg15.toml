# Release 1.5: a new layout of release 1.4's function with the standard LCRC and DLLP CRC and three
# control mends (make release-1.5).
include = "signoff/trg.limits.toml"
design = "build/trg15/design.json"

[files]
synth = "build/trg15/synth/trg.v"
def = "build/trg15/final.def"
gds = "build/trg15/final.gds"

# GOALS
# Release 1.3's goals. The mends change little logic: the CRC terms are new constants of the same
# width, and the other three add a few gates each.
[[goal]]
figure = "power_mw"
max = 211

[[goal]]
figure = "cell_area_um2"
max = 15400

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
  "rx_data[48]", "rx_data[49]", "rx_data[50]", "rx_data[51]", "rx_data[52]", "rx_data[53]", "rx_data[54]", "rx_data[55]",
  "rx_data[56]", "rx_data[57]", "rx_data[58]", "rx_data[59]", "rx_data[60]", "rx_data[61]", "rx_data[62]", "rx_data[63]"]
reason = "registers are whole 32-bit words, so the byte offset is not decoded, and a DLLP fills rx_data[47:0] with the upper 16 bits unused (Ports and registers, Receive sideband)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_handshake.request_q", "u_apb_regs.u_link_handshake.request_q", "u_core_regs.u_handshake.acknowledge_q",
  "u_link_regs.u_handshake.acknowledge_q", "u_core_regs.format_error", "u_link_regs.error_pending", "u_crossing.core_state",
  "u_crossing.link_state", "u_crossing.np_wgray", "u_crossing.np_rgray", "u_crossing.pc_wgray", "u_crossing.pc_rgray",
  "u_crossing.np_rows_gray", "u_crossing.pc_rows_gray", "u_test_ctl.u_occ_core.done"]
reason = "handshake levels, error levels, flush states and Gray counts that step at most one code a source cycle, each into a two-flop synchronizer (specification, Crossing and Registers)"

[[crossing]]
scheme = "reset"
from = ["u_test_ctl.u_core_reset_sync.u_stage2", "u_test_ctl.u_link_reset_sync.u_stage2", "u_apb_regs.u_core_handshake.domain_in_reset",
  "u_apb_regs.u_link_handshake.domain_in_reset", "u_apb_regs.u_core_handshake.u_reset_sync.u_stage2",
  "u_apb_regs.u_link_handshake.u_reset_sync.u_stage2"]
reason = "a domain's reset reaches another domain only through a reset synchronizer of that domain (specification, Resets and flush)"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.g_np_store[*].valid_reg", "u_crossing.g_np_store[*].lane_reg", "u_crossing.g_pc_store[*].first_reg",
  "u_crossing.g_pc_store[*].second_reg", "u_crossing.g_pc_store[*].second_valid"]
reason = "descriptor FIFO entries, written in core_clk and read in link_clk only where the synchronized Gray write pointer shows them (specification, Crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_index", "u_apb_regs.reg_write", "u_apb_regs.reg_write_data", "u_core_regs.u_handshake.response_held",
  "u_link_regs.u_handshake.response_held"]
reason = "register request and response words, held from before the request level toggles until its acknowledge returns (specification, Registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
to = ["*.u_stage1", "*.u_stage2"]
modes = ["func"]
reason = "asynchronous resets released through the reset synchronizers of each domain that they reach"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "registers take their domain's synchronized reset at D, since ASAP7's scan flops have no reset pin, and the ready outputs and memory enables are gated by it; it is asserted at once and released on the clock, so a register that resolves late as a reset starts is set again by the reset on the next edges, and a memory write cut short can only spoil contents that hold no value through that reset (specification, Resets and flush)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester holds the resets still around each capture"

# HAND-OFF VIEWS
# Release 1.5's LEF and Liberty files are kept under views/1.5/.
[[rebuilt]]
committed = "views/1.5/trg.lef"
built = "build/trg15/views/trg.lef"

[[rebuilt]]
committed = "views/1.5/trg_*.lib"
built = "build/trg15/views/trg_*.lib"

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
