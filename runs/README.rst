.. ==========================================================================
.. README.rst: run table of copperhead_sch
.. ==========================================================================

=========
Run table
=========

Each row is one run that decided something. Setup slack (WNS) is that of
clk_core at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
setup uncertainty in, and hold is the worst at FF, both from the stage named.
Overflow is that of global routing, in tracks over the adjusted capacity, and
utilization counts cells, taps and macros over the core. A dash means that
the run did not give the figure. The records named in the last column give
the paths, causes and fixes.

===  =========  ====================  ========  ========  ========  ========  ====  =======  =====  ========================
Run  RTL        Stage reached         WNS       TNS       Hold FF   Overflow  DRC   Cells    Util.  Record
===  =========  ====================  ========  ========  ========  ========  ====  =======  =====  ========================
1    7e82c68    placement             -152 ps   -163.6ns  --        --        --    138,810  --     first_synthesis.rst
2    0033952+   synthesis (sizing)    --        --        --        --        --    123,872  --     sizing.rst
                                                                                    to
                                                                                    139,342
3    0033952    whole sign-off,       +30.1 ps  0         +6.4 ps   --        0     129,405  53.7%  signoff_first.rst
                stopped
4    942000d    bench (sign-off)      --        --        --        --        --    --       --     bench_rtl_942000d.rst
5    942000d    detailed routing,     +20.3 ps  0         +10.1 ps  993       0     136,633  53.7%  route_rtl_942000d.rst
                GDS
6    942000d    detailed routing,     +35.8 ps  0         +3.0 ps   --        0     136,633  54.1%  clock_trees.rst
                sign-off timing
7    942000d    grid, power, IR,      --        --        --        --        56    136,633  --     power_ir.rst
                layout checks
8    942000d    OCC pulse check       --        --        --        --        --    --       --     occ_sim.rst
9    3eb1ca1    bench                 --        --        --        --        --    136,989  --     fetch_fairness.rst
10   c05afa4    whole sign-off,       +45.0 ps  0         +2.3 ps   380       --    135,362  52.2%  signoff_rtl_c05afa4.rst
                stopped
11   c05afa4    whole sign-off,       +27.9 ps  0         +6.1 ps   945       0     137,930  52.5%  signoff_rtl_c05afa4.rst
                stopped
12   68b7294    bench, from 62        --        --        --        --        --    --       --     issue_place.rst
                starts each
13   68b7294    whole sign-off,       +31.3 ps  0         +6.6 ps   944       0     137,048  52.5%  signoff_rtl_68b7294.rst
                verdict
14   d7ea47b    bench, from 42        --        --        --        --        --    --       --     bench_stall.rst
                starts each
15   68b7294,   outline at 52%,       +13.4 ps  0         +14.2 ps  834       0     137,048  51.9%  outline_eco.rst
     d7ea47b    ECO stage                                           176             137,527  52.2%
16   68b7294    timing audits         --        --        --        --        --    --       --     timing_audits.rst
17   68b7294,   views and their       +33.8 ps  --        --        --        --    --       --     views.rst
     d7ea47b    read-back, layouts
                of runs 13 and 15
18   d7ea47b    whole sign-off,       +39.8 ps  0         +14.0 ps  176       0     137,527  52.2%  signoff_rtl_d7ea47b.rst
                verdict
19   d7ea47b    release 1.0, whole    +39.8 ps  0         +14.0 ps  176       0     137,527  52.2%  release_1_0.rst
                sign-off with the
                release bars
20   d7ea47b    bench, 32 channels    --        --        --        --        --    --       --     grant_order_32.rst
                and shaped channel
21   branch     bench, row buffers    --        --        --        --        --    --       --     rowbuf_release.rst
     rowbuf     of stalled channels
22   d7ea47b    bench of release 1.1  --        --        --        --        --    140,049  --     eco1_bench.rst
     and eco/   on both RTLs
     rtl.patch
23   d7ea47b    functional ECO of     -146 ps   --        +14.5 ps  --        0     140,049  53.3%  eco1_layout.rst
     and eco/   1.0's layout, six
     rtl.patch  attempts to GDS
24   as run 23  own checks and part   --        --        --        --        --    --       --     eco1_checks.rst
                of sign-off of 1.1
25   d7ea47b    equivalence cause,    -43 ps    --        +14.5 ps  --        0     140,279  --     eco1_rework.rst
     and eco/   pick registered,
     rtl.patch  five layout attempts
26   as run 25  whole sign-off of     -30.9 ps  --        +3.8 ps   --        0     140,279  53.4%  eco1_release.rst
                1.1, release bars,
                stopped
27   as run 25  sign-off checks of    -31.1 ps  --        --        --        --    140,279  --     eco1_mended.rst
                the mended layout
28   as run 25  scan-enable repair,   -35.9 ps  --        +14.2 ps  --        --    140,279  --     eco1_mended.rst
                sign-off checks
29   as run 25  routing, goals and    --        --        --        --        0     140,279  --     eco1_mended.rst
                faults of run 28's
                layout
30   as run 25  buffers for new       +20.3 ps  0         +14.6 ps  --        0     140,270  --     eco1_closing.rst
                loads (flow), frozen
31   as run 25  whole sign-off of     +22.7 ps  0         +14.2 ps  --        --    140,270  --     eco1_closing.rst
                8711a53, release
                bars, stopped
32   as run 25  whole sign-off of     +22.7 ps  0         +14.2 ps  --        0     140,270  53.5%  eco1_closing.rst
                8711a53, record
33   0988cd2    GDS, from synthesis   +32.9 ps  0         +14.4 ps  --        0     140,270  --     release_1_2.rst
34   329dcf2    GDS, from synthesis   +10.2 ps  0         +14.2 ps  --        0     141,118  --     release_1_2.rst
35   69cca58    GDS, pins moved       +43.9 ps  0         +14.5 ps  --        0     141,122  --     release_1_2.rst
36   c52da14    GDS, 1.0's pins       +17.5 ps  0         +14.6 ps  816       0     141,122  --     release_1_2.rst
37   3d951e2    whole sign-off,       +22.6 ps  0         +14.4 ps  --        0     141,122  53.4%  release_1_2.rst
                record, FAIL
38   184983f    GDS, from synthesis   +15.7 ps  0         +13.4 ps  809       0     140,712  --     release_1_2.rst
39   16fe97c    GDS, port nets kept   +18.5 ps  0         +13.7 ps  1,353     0     140,712  --     release_1_2.rst
40   28029a1    power and drop        --        --        --        --        --    --       --     release_1_2.rst
41   59c9f55    release run, record   +20.5 ps  0         +12.7 ps  1,353     0     140,712  53.4%  release_1_2.rst
                FAIL
42   59c9f55    exceptions, slack,    +20.5 ps  --        --        --        --    --       --     release_1_2.rst
                size, record,
                stopped
43   1859424    bench, slow marks     --        --        --        --        --    142,804  --     slow_reach.rst
                and class hold
44   22472d4    GDS, from synthesis   +39.5 ps  0         +14.4 ps  675       0     142,795  --     release_1_2.rst
45   f75c304    release run with the  --        --        --        --        --    142,795  53.8%  release_1_2.rst
                record, refused;
                own checks pass
46   f75c304    whole sign-off,       --        --        --        --        --    142,795  --     release_1_2.rst
                record, stopped
47   6f2f748    whole sign-off,       +58.8 ps  0         +9.5 ps   675       0     142,795  --     release_1_2.rst
                record, PASS
48   e0fbbbf    mutants, reach        --        --        --        --        --    --       --     slow_reach.rst
                judged
49   8ef6a64    mutants in CI,        --        --        --        --        --    --       --     fab_reset_tests.rst
                release wait judged
50   b04f499    release run of 1.2,   +58.8 ps  0         +9.5 ps   675       0     142,795  53.8%  release_1_2.rst
                PASS
51   5d0515f    bench sweeps, paced   --        --        --        --        --    --       --     paced_beside_busy.rst
                beside busy
52   5d0515f    GDS, from synthesis   +28.8 ps  0         +14.2 ps  1,340     0     146,811  --     paced_beside_busy.rst
53   5d0515f    whole sign-off,       +18.0 ps  0         +13.3 ps  1,340     0     146,811  54.5%  paced_beside_busy.rst
                record, PASS
54   a5f0b00    bench probes, slower  --        --        --        --        --    --       --     slower_reach.rst
                reach
55   a5f0b00    GDS, from synthesis   +20.3 ps  0         +14.6 ps  --        0     144,779  --     slower_reach.rst
===  =========  ====================  ========  ========  ========  ========  ====  =======  =====  ========================

Cells are those of synthesis. Runs 15, 18 and 19 give the standard cells
alone (137,527), where their records first gave 137,536 with the nine
macros. Runs 30 to 32 give 1.1's standard cells alone (140,270), and runs
25 to 29 the same netlist with the nine macros (140,279). The other rows are as their records give them. Runs 6, 10, 11, 13, 18 and 19 give setup and hold
from sign-off's timing of every mode, and runs 1 and 5 from the flow's own
timing after placement and global routing. Runs 10, 11, 13 and 18 give the
utilization of the placed design (run 18 from the same layout in run 15).
The DRC count of run 7 is that of the kit's deck at sign-off (rule V1.S.2),
that of run 11 the deck's on the same routed DEF in a run of its own, and
those of runs 13 and 18 the deck's in the whole run; the other DRC figures
are the router's. Runs 10 and 11 were stopped before their verdicts,
run 11 with six checks still running (signoff_rtl_c05afa4.rst). Run 13
reached its verdict (signoff_rtl_68b7294.rst). Run 15 gives setup and hold
from sign-off's timing sessions of its first layout (those of run 16), and
the flow's overflow and utilization of both its layouts. Run 17 gives setup
from the open timer on the views that it built from the layout of run 13
(netlist, SPEF and the SDC view of func). Run 19 is the release run of
release 1.0 (commit 3c29800). It rebuilt the layout of run 18 (same routed
DEF), and every figure of its report equals that of run 18 but the RTL
simulation time. Run 21 measured an RTL change that is not in release 1.0
(branch ``rowbuf``). Run 30 gives setup and hold from the flow's timing after
the repair of 1.1's layout (attempt 16), and its DRC count is the
router's. Runs 31 and 32 give them from sign-off's timing sessions of the
same layout; run 31 was stopped before its verdict, and run 32's DRC is the
deck's in the whole run. Runs 33 to 36, 38 and 39 lay out the RTL of release 1.2 as
it was built up, from synthesis, and give setup and hold from the flow's
timing after its ECO stage and the router's DRC count.
Run 41 is the release run of commit 59c9f55. It rebuilt the layout of run
39 (the same routed DEF), and gives setup and hold from sign-off's timing,
the overflow of run 39 and the deck's DRC count in the whole run.
Run 44 lays out the RTL with the slow-reach mend from synthesis and gives
setup and hold from the flow's timing after its ECO stage and the router's
DRC count. Run 43 gives the cells of synthesis with the nine macros.
Run 47 is the whole sign-off of commit 6f2f748 with the record, without the
release bars. It rebuilt the layout of run 44 from synthesis (its abstract
and timing models equal those committed from run 44), and gives setup and hold from sign-off's timing, the overflow of
run 44 and the deck's DRC count in the whole run.
Run 50 is the release run of release 1.2 (commit b04f499), with the
release bars, from a clean clone. It rebuilt the layout of run 44 from
synthesis and gives setup and hold from sign-off's timing, the overflow of
run 44, the deck's DRC count in the whole run and the utilization of the
own layout figures.
Run 51 is the RTL bench sweeps and probes that judged the mend of commit
5d0515f and its two failed attempts. Run 52 lays out commit 5d0515f from
synthesis and gives setup and hold from the flow's timing after its ECO
stage (``clk_core`` at its worst in capture, from ``enq_valid``; the
worst of any clock is +18.2 ps, ``clk_mem`` in capture from
``cxl_req_ready``), the overflow left
after global routing's repair and the router's DRC count. Run 53 is the
whole sign-off of commit 5d0515f with the record, without the release bars,
from a clean clone; it rebuilt the layout of run 52 from synthesis and gives
setup and hold from sign-off's timing, the deck's DRC count in the whole run
and the utilization of the own layout figures.
Run 54 is the RTL bench runs and probes that judged the slower reach of
commit a5f0b00 and the forms set aside. Run 55 lays out commit a5f0b00
from synthesis and gives setup and hold from the flow's timing after its
ECO stage and the router's DRC count.
