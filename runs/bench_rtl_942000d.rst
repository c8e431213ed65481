.. ==========================================================================
.. bench_rtl_942000d.rst: testbench on the RTL after the bench fixes
.. ==========================================================================

=========================================
Bench on RTL 942000d
=========================================

The twelve runs of the testbench were run by sign-off
(``signoff run signoff/copperhead_sch.toml --only lock,design,bench``) on RTL
942000d, with ``TRACKER_ENTRIES`` = 64 and sixteen row buffers. Nine runs
pass and three fail. The figures are listed below.

================  ======  ==================================================
Run               Result  Figures
================  ======  ==================================================
test=fetch        fail    CHANNEL_BACKLOG reads 0x64, expected 0
test=credits      fail    CHANNEL_CREDIT of channel 0 reads 0xcef, expected
                          0xcea
test=drr          pass    class bytes 7168, 14336, 21504, 27520 (model equal)
test=shaping      pass    12,800, 6,656 and 25,600 bytes, within bounds
test=blocked      pass    843.6 M/s, slowest channel 24.0 M/s (need 683.6)
test=banks        pass    788.8 M/s (need 781)
test=reset_core   pass
test=reset_mem    pass
test=reset_mixed  pass
test=registers    pass
test=workload     fail    898.2 M/s in all, slowest channel 22.3 M/s
                          (need 24.414); FIGURE grant_mps 898
test=random       pass
================  ======  ==================================================

The runs before this RTL (0033952) failed also in shaping (10,240 bytes
against a least 11,136) and blocked (664.6 M/s). Two changes fixed both: the
fetch reach went from 12 to 16 descriptors ahead of the grant index, so line
k+2 is read at the first pick of line k as the specification gives, and the
row buffers went from eight to sixteen, since with the earlier reads rows wait
longer and eight buffers were given up and their lines dropped.

The fetch and credits failures are register checks at the end of their runs.
Reading the bench and the RTL side by side suggests that both checks sample
before the block is at rest (the credit returner still holds queued returns,
and the backlog is read before the re-read line is granted), but this was not
settled, and neither the bench nor the RTL was changed for it. The workload's
per-channel shortfall is a real miss of the RTL and stays open.

Mutants, coverage and gate-level runs were not run: the bench does not yet
pass on every run.
