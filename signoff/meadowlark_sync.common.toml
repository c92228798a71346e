# Meadowlark-SYNC: modes, register files, boundary and crossings, shared by
# the release database and its ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Boundary
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["res_tready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "smp_tvalid", "smp_tdata", "res_tready", "paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out", "res_tvalid", "res_tdata", "res_tlast", "prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The clock controllers' own registers stay on the functional clocks in shift mode.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 1.1364
uncertainty_ns = [0.008, 0.034]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a scan bit for half a cycle where a chain passes from one clock tree to the next"

# Registers are 32-bit words, so the two low address bits are not decoded.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within the word is not read"

# Scan ports stand in the RTL and are wired by the chain stitching.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.read_gray", "u_lane*.u_fifo.write_gray", "u_regs.ctrl_enable", "u_regs.status_acknowledge", "u_seq.request", "u_seq.u_enable_sync.stage2"]
reason = "Gray pointers of the sample FIFOs and the handshakes of the configuration and status transfers, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.entry_inverted"]
to = ["u_lane*.u_fifo.data_out"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_*"]
to = ["u_seq.*_copy"]
reason = "the copies follow the registers while the synchronized ENABLE is 0 and hold from its rise, and the registers change only while ENABLE is 0, so every copy has settled before the core uses it"

[[crossing]]
scheme = "qualified"
from = ["u_seq.snapshot"]
to = ["u_regs.snapshot"]
reason = "the status snapshot is held until the synchronized request has been acknowledged, and taken on it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n", "core_rst_n", "presetn"]
reason = "each reset enters every domain that it clears through a reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["smp_rst_n", "core_rst_n", "presetn"]
reason = "scan mode bypasses the reset synchronizers, and while scan_mode is 1 the tester changes a reset pin only while scan_en is 1 and scan_clk is low, so no register is clocked while a reset changes"

# The last flop of each scan chain drives its scan_out pin, which the tester
# strobes on scan_clk in shift mode alone. Which flop ends a chain follows
# the placement, so the entry names the pins rather than the flops.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each scan chain drives scan_out, which is strobed only while shifting, on scan_clk"
