# ===========================================================================
# copperhead_sch.toml: sign-off configuration of the flat level
# ===========================================================================

include = "signoff/copperhead_sch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/layout/place.def"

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
# Timing
# ---------------------------------------------------------------------------

# The fab clock switch keeps its control flops on the raw clk_fab in test
# modes too, so the clock is timed there with its functional margins.
[[timing.clock]]
name = "clk_fab"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]
