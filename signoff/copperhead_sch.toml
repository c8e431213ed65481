# ===========================================================================
# copperhead_sch.toml: sign-off configuration of the flat level
# ===========================================================================

include = "signoff/copperhead_sch.limits.toml"
design = "design.json"

# Every tool's time-out is doubled: the level holds about 126,000 cells
patience = 2

# The whole run judges the routed layout. The early run of CI takes the
# placed DEF on its command line instead.
[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/layout/route.def"
gds = "build/flow/layout/route.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/copperhead_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copperhead_sch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/copperhead_sch_capture.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after the first placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# An AHB-Lite slave answers IDLE and BUSY alike, with a zero-wait OKAY, so
# only htrans[1] tells an active transfer (NONSEQ, SEQ) from one that is not.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite slave: IDLE and BUSY get the same zero-wait OKAY, so only htrans[1] decides whether a transfer starts"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# The fab clock switch keeps its control flops on the raw clk_fab in test
# modes too, so the clock is timed there with its functional margins.
[[timing.clock]]
name = "clk_fab"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge", "u_register_bridge.request",
        "u_request_fifo.read_cleared", "u_request_fifo.read_gray", "u_request_fifo.read_request",
        "u_request_fifo.write_cleared", "u_request_fifo.write_gray", "u_request_fifo.write_request",
        "u_response_fifo.read_cleared", "u_response_fifo.read_gray", "u_response_fifo.read_request",
        "u_response_fifo.write_cleared", "u_response_fifo.write_gray", "u_response_fifo.write_request"]
reason = "Gray pointers and reset handshakes of both FIFOs, and the register bridge's request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.u_first", "u_reset_core.u_second"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mem_n"]
to = ["u_reset_mem.u_first", "u_reset_mem.u_second"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_mem"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_reset_fab.u_first", "u_reset_fab.u_second"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of clk_fab"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.u_second"]
reason = "the released core reset reaches the fab side only through the register bridge's synchronizer"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_mem_n", "rst_fab_n"]
reason = "in test mode each reset drives its domain past the synchronizer, as the tester sets it between captures"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.fab_write", "u_register_bridge.fab_wdata", "u_register_bridge.fab_address"]
to = ["u_register_bridge.reg_write", "u_register_bridge.reg_wdata", "u_register_bridge.reg_address"]
reason = "request words held on the fab side until the acknowledge, loaded on the core side when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.core_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "read data held on the core side, loaded by the slave when the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.storage", "u_response_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer shows as written"
