# ===========================================================================
# copperhead_sch_eco1_fetch.toml: mutants of release 1.1's fetch unit
# ===========================================================================
# The draw of the main configuration spreads its 50 mutants over every
# module, so few land in the logic that release 1.1 changes. This one holds
# every module as written but the fetch unit, which holds the change, and
# the core and the top above it, which a kept module cannot be. Modules
# inside a kept one need no entry. The credit, shaper, queue-stage and
# queue-state units stay in the draw, since a kept module with an unpacked
# array port is written out in a form that the bench's simulator rejects.
# Run with --only mutants.

include = ["signoff/copperhead_sch.limits.toml", "signoff/copperhead_sch_block.toml"]
name = "copperhead_sch-eco1-fetch"
design = "build/eco1/design.json"
patience = 5

[[mutants.keep]]
module = "sch_ahb_slave"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_async_fifo"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_channel_arbiter"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_class_stage"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_cxl_port"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_enqueue"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_grant_output"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_head_cache"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_occ"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_pass_through"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_register_bridge"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_registers"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_reset_sync"
reason = "outside the fetch unit, which release 1.1 changes"

[[mutants.keep]]
module = "sch_test_clock_switch"
reason = "outside the fetch unit, which release 1.1 changes"
