# ===========================================================================
# copperhead_sch.toml: sign-off configuration of the flat level
# ===========================================================================

include = ["signoff/copperhead_sch.limits.toml", "signoff/copperhead_sch_block.toml"]
design = "design.json"

# Every tool's time-out is multiplied by five. The level holds about 137,000
# cells and 1,709 port bits, and a whole run's timing audit searches from
# each bit: at two, the audit of func at SS stopped at its 120-minute
# time-out with 2,603 of its 3,398 port searches done (run 13), and that of
# capture went slower still beside other runs.
patience = 5

# The whole run judges the routed layout after the ECO stage. The early run
# of CI takes the placed DEF on its command line instead.
[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/layout/eco.def"
gds = "build/flow/layout/eco.gds"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The committed abstract and timing models must equal those that make views
# writes from the layout judged here (views/README.rst).
[[rebuilt]]
committed = "views/copperhead_sch.lef"
built = "build/flow/views/copperhead_sch.lef"

[[rebuilt]]
committed = "views/copperhead_sch_*.lib"
built = "build/flow/views/copperhead_sch_*.lib"


# ---------------------------------------------------------------------------
# Planted faults of the bench
# ---------------------------------------------------------------------------

# A shaped channel that loses about 2% of its grants must fail the in_flight
# check, which allows 1% between the shaped and unshaped windows.
[[fault]]
patch = "tests/faults/shaped_loss.patch"
fails = "bench"

# An age give-up that no longer yields to an intake give-up discards a line
# without marking its queue, which the drain of give_up_clash must see.
[[fault]]
patch = "tests/faults/give_up_clash.patch"
fails = "bench"
