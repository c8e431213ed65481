# ===========================================================================
# copperhead_sch_eco1.toml: sign-off of release 1.1, the functional ECO
# ===========================================================================

include = ["signoff/copperhead_sch.limits.toml", "signoff/copperhead_sch_block.toml"]
name = "copperhead_sch-eco1"

# The patched copy of the RTL and bench, which make eco1-src writes
design = "build/eco1/design.json"
patience = 5

# The patched RTL synthesized with 1.0's script is the equivalence
# reference. The layout is 1.0's final database after the ECO script and
# its repair.
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The start is 1.0's final DEF as make builds it from the unchanged sources.
[frozen]
start = "build/flow/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "the cells that the RTL change leaves without a load are removed"

# ---------------------------------------------------------------------------
# Hand-off views of release 1.1
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_1_1/copperhead_sch.lef"
built = "build/eco1/views/copperhead_sch.lef"

[[rebuilt]]
committed = "views/release_1_1/copperhead_sch_*.lib"
built = "build/eco1/views/copperhead_sch_*.lib"

# ---------------------------------------------------------------------------
# Planted faults of the new tests
# ---------------------------------------------------------------------------

# A shaped channel that loses about 2% of its grants must fail the in_flight
# check, which allows 1% between the shaped and unshaped windows.
[[fault]]
patch = "eco/faults/shaped_loss.patch"
fails = "bench"

# An age give-up that no longer yields to an intake give-up discards a line
# without marking its queue, which the drain of give_up_clash must see.
[[fault]]
patch = "eco/faults/give_up_clash.patch"
fails = "bench"
