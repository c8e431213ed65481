.. ==========================================================================
.. README.rst: run table of copperhead_sch
.. ==========================================================================

=========
Run table
=========

Each row is one run that decided something. Setup slack is at SS (0.63 V,
100 C) with scan flops, clock gates, 5% OCV and the setup uncertainty in,
from the flow's own timing after the stage named; hold is at FF after the
clock tree. A dash means that the run did not give the figure. The records
named in the last column give the paths, causes and fixes.

===  =========  ===================  ==========  ==========  ========  ========  =====  =========  ========================
Run  RTL        Stage reached        WNS core    TNS core    WNS mem   Hold FF   DRC    Cells      Record
===  =========  ===================  ==========  ==========  ========  ========  =====  =========  ========================
1    7e82c68    placement            -152 ps     -163.6 ns   +156 ps   --        --     138,810    first_synthesis.rst
2    0033952+   synthesis (sizing)   --          --          --        --        --     123,872 +  sizing.rst
                                                                                        to 139,342
3    0033952    whole sign-off       +30.1 ps    0           --        +6.4 ps   0      129,405    signoff_first.rst
                (no verdict)
4    942000d    bench (sign-off)     --          --          --        --        --     --         bench_rtl_942000d.rst
5    942000d    detailed routing,    +20.3 ps    0           +19.1 ps  +10.1 ps  0      136,633    route_rtl_942000d.rst
                GDS
===  =========  ===================  ==========  ==========  ========  ========  =====  =========  ========================

Global routing in run 5 ended 993 tracks over the adjusted capacity on 974
gcell edges, with no edge short of real tracks, and detailed routing closed
with no violation.
