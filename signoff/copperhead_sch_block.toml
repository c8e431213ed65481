# ===========================================================================
# copperhead_sch_block.toml: modes, macros, scan, crossings and power
# ===========================================================================
# Shared by the sign-off of release 1.0 and of the functional ECO (1.1),
# which judge the same block, modes and grid.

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

# The AHB outputs must open at the first clk_fab edge after rst_fab_n rises,
# so that a transfer sampled there is served (interface specification,
# section 11), which a second stage would put one edge later.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_fab_port_hold"]
reason = "one-stage release of the AHB port hold: the pin resets it, and the port gates and the slave's decode follow its one output; it can go metastable only at a release within its recovery window, once per reset, and then settles long before the next edge, which the slave and the master sample"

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

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------

# The workload test alone holds one backlogged queue on every channel, run
# by its plusargs, since its bench run also holds test=fast_reads. Its rate is
# measured from 3.3 to 13.3 us, after the warm-up, and power is taken over
# that window alone, without reset, set-up and drain.
# The grid is fed at the micro-bumps: 20 of each rail on a 40 um pitch, in a
# checkerboard from (25, 24) um. Each bump's pad covers two M9 straps of
# its net, given three points each, one bump a line.
[power]
workload = "+test=workload"
from_ns = 3400
to_ns = 13300
sources.VDD = [
    ["M9",   19.0,  18.0], ["M9",   19.0,  24.0], ["M9",   19.0,  30.0], ["M9",   27.0,  18.0], ["M9",   27.0,  24.0], ["M9",   27.0,  30.0],
    ["M9",   99.0,  18.0], ["M9",   99.0,  24.0], ["M9",   99.0,  30.0], ["M9",  107.0,  18.0], ["M9",  107.0,  24.0], ["M9",  107.0,  30.0],
    ["M9",  179.0,  18.0], ["M9",  179.0,  24.0], ["M9",  179.0,  30.0], ["M9",  187.0,  18.0], ["M9",  187.0,  24.0], ["M9",  187.0,  30.0],
    ["M9",  259.0,  18.0], ["M9",  259.0,  24.0], ["M9",  259.0,  30.0], ["M9",  267.0,  18.0], ["M9",  267.0,  24.0], ["M9",  267.0,  30.0],
    ["M9",   59.0,  58.0], ["M9",   59.0,  64.0], ["M9",   59.0,  70.0], ["M9",   67.0,  58.0], ["M9",   67.0,  64.0], ["M9",   67.0,  70.0],
    ["M9",  139.0,  58.0], ["M9",  139.0,  64.0], ["M9",  139.0,  70.0], ["M9",  147.0,  58.0], ["M9",  147.0,  64.0], ["M9",  147.0,  70.0],
    ["M9",  219.0,  58.0], ["M9",  219.0,  64.0], ["M9",  219.0,  70.0], ["M9",  227.0,  58.0], ["M9",  227.0,  64.0], ["M9",  227.0,  70.0],
    ["M9",  299.0,  58.0], ["M9",  299.0,  64.0], ["M9",  299.0,  70.0], ["M9",  307.0,  58.0], ["M9",  307.0,  64.0], ["M9",  307.0,  70.0],
    ["M9",   19.0,  98.0], ["M9",   19.0, 104.0], ["M9",   19.0, 110.0], ["M9",   27.0,  98.0], ["M9",   27.0, 104.0], ["M9",   27.0, 110.0],
    ["M9",   99.0,  98.0], ["M9",   99.0, 104.0], ["M9",   99.0, 110.0], ["M9",  107.0,  98.0], ["M9",  107.0, 104.0], ["M9",  107.0, 110.0],
    ["M9",  179.0,  98.0], ["M9",  179.0, 104.0], ["M9",  179.0, 110.0], ["M9",  187.0,  98.0], ["M9",  187.0, 104.0], ["M9",  187.0, 110.0],
    ["M9",  259.0,  98.0], ["M9",  259.0, 104.0], ["M9",  259.0, 110.0], ["M9",  267.0,  98.0], ["M9",  267.0, 104.0], ["M9",  267.0, 110.0],
    ["M9",   59.0, 138.0], ["M9",   59.0, 144.0], ["M9",   59.0, 150.0], ["M9",   67.0, 138.0], ["M9",   67.0, 144.0], ["M9",   67.0, 150.0],
    ["M9",  139.0, 138.0], ["M9",  139.0, 144.0], ["M9",  139.0, 150.0], ["M9",  147.0, 138.0], ["M9",  147.0, 144.0], ["M9",  147.0, 150.0],
    ["M9",  219.0, 138.0], ["M9",  219.0, 144.0], ["M9",  219.0, 150.0], ["M9",  227.0, 138.0], ["M9",  227.0, 144.0], ["M9",  227.0, 150.0],
    ["M9",  299.0, 138.0], ["M9",  299.0, 144.0], ["M9",  299.0, 150.0], ["M9",  307.0, 138.0], ["M9",  307.0, 144.0], ["M9",  307.0, 150.0],
    ["M9",   19.0, 178.0], ["M9",   19.0, 184.0], ["M9",   19.0, 190.0], ["M9",   27.0, 178.0], ["M9",   27.0, 184.0], ["M9",   27.0, 190.0],
    ["M9",   99.0, 178.0], ["M9",   99.0, 184.0], ["M9",   99.0, 190.0], ["M9",  107.0, 178.0], ["M9",  107.0, 184.0], ["M9",  107.0, 190.0],
    ["M9",  179.0, 178.0], ["M9",  179.0, 184.0], ["M9",  179.0, 190.0], ["M9",  187.0, 178.0], ["M9",  187.0, 184.0], ["M9",  187.0, 190.0],
    ["M9",  259.0, 178.0], ["M9",  259.0, 184.0], ["M9",  259.0, 190.0], ["M9",  267.0, 178.0], ["M9",  267.0, 184.0], ["M9",  267.0, 190.0],
]
sources.VSS = [
    ["M9",   63.0,  18.0], ["M9",   63.0,  24.0], ["M9",   63.0,  30.0], ["M9",   71.0,  18.0], ["M9",   71.0,  24.0], ["M9",   71.0,  30.0],
    ["M9",  143.0,  18.0], ["M9",  143.0,  24.0], ["M9",  143.0,  30.0], ["M9",  151.0,  18.0], ["M9",  151.0,  24.0], ["M9",  151.0,  30.0],
    ["M9",  223.0,  18.0], ["M9",  223.0,  24.0], ["M9",  223.0,  30.0], ["M9",  231.0,  18.0], ["M9",  231.0,  24.0], ["M9",  231.0,  30.0],
    ["M9",  303.0,  18.0], ["M9",  303.0,  24.0], ["M9",  303.0,  30.0], ["M9",  311.0,  18.0], ["M9",  311.0,  24.0], ["M9",  311.0,  30.0],
    ["M9",   23.0,  58.0], ["M9",   23.0,  64.0], ["M9",   23.0,  70.0], ["M9",   31.0,  58.0], ["M9",   31.0,  64.0], ["M9",   31.0,  70.0],
    ["M9",  103.0,  58.0], ["M9",  103.0,  64.0], ["M9",  103.0,  70.0], ["M9",  111.0,  58.0], ["M9",  111.0,  64.0], ["M9",  111.0,  70.0],
    ["M9",  183.0,  58.0], ["M9",  183.0,  64.0], ["M9",  183.0,  70.0], ["M9",  191.0,  58.0], ["M9",  191.0,  64.0], ["M9",  191.0,  70.0],
    ["M9",  263.0,  58.0], ["M9",  263.0,  64.0], ["M9",  263.0,  70.0], ["M9",  271.0,  58.0], ["M9",  271.0,  64.0], ["M9",  271.0,  70.0],
    ["M9",   63.0,  98.0], ["M9",   63.0, 104.0], ["M9",   63.0, 110.0], ["M9",   71.0,  98.0], ["M9",   71.0, 104.0], ["M9",   71.0, 110.0],
    ["M9",  143.0,  98.0], ["M9",  143.0, 104.0], ["M9",  143.0, 110.0], ["M9",  151.0,  98.0], ["M9",  151.0, 104.0], ["M9",  151.0, 110.0],
    ["M9",  223.0,  98.0], ["M9",  223.0, 104.0], ["M9",  223.0, 110.0], ["M9",  231.0,  98.0], ["M9",  231.0, 104.0], ["M9",  231.0, 110.0],
    ["M9",  303.0,  98.0], ["M9",  303.0, 104.0], ["M9",  303.0, 110.0], ["M9",  311.0,  98.0], ["M9",  311.0, 104.0], ["M9",  311.0, 110.0],
    ["M9",   23.0, 138.0], ["M9",   23.0, 144.0], ["M9",   23.0, 150.0], ["M9",   31.0, 138.0], ["M9",   31.0, 144.0], ["M9",   31.0, 150.0],
    ["M9",  103.0, 138.0], ["M9",  103.0, 144.0], ["M9",  103.0, 150.0], ["M9",  111.0, 138.0], ["M9",  111.0, 144.0], ["M9",  111.0, 150.0],
    ["M9",  183.0, 138.0], ["M9",  183.0, 144.0], ["M9",  183.0, 150.0], ["M9",  191.0, 138.0], ["M9",  191.0, 144.0], ["M9",  191.0, 150.0],
    ["M9",  263.0, 138.0], ["M9",  263.0, 144.0], ["M9",  263.0, 150.0], ["M9",  271.0, 138.0], ["M9",  271.0, 144.0], ["M9",  271.0, 150.0],
    ["M9",   63.0, 178.0], ["M9",   63.0, 184.0], ["M9",   63.0, 190.0], ["M9",   71.0, 178.0], ["M9",   71.0, 184.0], ["M9",   71.0, 190.0],
    ["M9",  143.0, 178.0], ["M9",  143.0, 184.0], ["M9",  143.0, 190.0], ["M9",  151.0, 178.0], ["M9",  151.0, 184.0], ["M9",  151.0, 190.0],
    ["M9",  223.0, 178.0], ["M9",  223.0, 184.0], ["M9",  223.0, 190.0], ["M9",  231.0, 178.0], ["M9",  231.0, 184.0], ["M9",  231.0, 190.0],
    ["M9",  303.0, 178.0], ["M9",  303.0, 184.0], ["M9",  303.0, 190.0], ["M9",  311.0, 178.0], ["M9",  311.0, 184.0], ["M9",  311.0, 190.0],
]
