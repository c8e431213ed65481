.. ==========================================================================
.. views.rst: hand-off views of the routed block and their read-back
.. ==========================================================================

===================================================
Run 17: hand-off views and their read-back
===================================================

1 What ran
==========

The views were built from the routed layout of run 13 (RTL 68b7294, commit
cace920), copied with its synthesis and stage stamps into a fresh build
folder, so that make found every stage up to date. Two targets ran on the
checkout of this record's commit, as below.

.. code-block:: text

   make views VIEW_STAGE=route THREADS=2          3.5 minutes
   make views-check VIEW_STAGE=route THREADS=2    23 minutes

``make views`` ran three times during the work, twice before the SDC views
took the port drivers without their library. The abstract and both timing
models came out the same, byte for byte, in all three. The views are given
below.

=================================  ==========  ==========================================
View                               Size        Contents
=================================  ==========  ==========================================
``copperhead_sch.gds``             246 MB      the GDS of run 13, one top cell
``copperhead_sch.lef``             267 kB      334.368 x 209.52 um, 1,709 signal pins,
                                               40 supply pin shapes for each rail on M9
``copperhead_sch.v``               21 MB       158,494 instances
``copperhead_sch_physical.v``      40 MB       372,651 instances, supply nets
``copperhead_sch.spef``            274 MB      160,619 nets, one set of extraction rules
``copperhead_sch_func.sdc``,       0.8 MB      each with 3,400 port delays whose budgets
``_shift``, ``_capture``           each        refer to one register clock pin
``copperhead_sch_slow.lib``        4.4 MB      func at SS: 847 setup and 844 hold groups
                                               (the resets have no hold), 1,710
                                               clock-to-output groups (early and late)
                                               and 14 combinational
``copperhead_sch_fast.lib``        4.5 MB      func at FF, the same groups
=================================  ==========  ==========================================

2 Cause and fix
===============

The first build wrote the SDC views with ``set_driving_cell -library``
naming the SS library of ``BUFx4_ASAP7_75t_R``, which a session at FF does
not load. The read-back at FF stopped there:

.. code-block:: text

   [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.

The SDC views now name the cell alone, which serves at both corners. The
model writer also wrote a header line naming itself into the abstract and
the models, which make views replaces with one naming the target.

3 GDS and abstract
==================

KLayout read the GDS and found one top cell, ``copperhead_sch``, with the
abstract's outline, and a label for each of the 1,711 pins on the pin's own
shape and layer (M4 on the west and east edges, M5 on the north and south
edges, M9 for VDD and VSS). The two macros are empty cells of the GDS.

.. code-block:: text

   views check: 10 views present in build/flow/views
   views check: GDS top copperhead_sch, 334.368 x 209.520 um as the LEF, 1711 pins labelled on their LEF shapes, 315 cells

4 Port arcs
===========

Each corner was timed in two sessions. The routed block was read from its
database with the SPEF view into the layout tool's timer, and the abstract
and that corner's model into OpenROAD inside a wrapper that only joins the
ports. Both read the SDC view of func with the port budgets' reference pins
taken out (3,400 of them), so that every budget counts from the clock port,
since the model has no inner register to refer to. The port drivers, loads,
uncertainty and derates stayed in. With the same constraints on both sides,
the difference of the worst slacks is the difference of the arcs. The
results are given below, in ps, with the difference taken as model less
block.

====================  =====  ===========  =========  =======  =========  =======
Port                  Clock  Check        SS slack   Diff.    FF slack   Diff.
====================  =====  ===========  =========  =======  =========  =======
``pt_in[0]``          core   setup        +569.78    +0.17    +601.56    +0.12
``pt_in[0]``          core   hold         -153.85    -0.25    -144.59    -0.19
``enq_valid``         core   setup        +354.07    +0.16    +527.98    +0.12
``enq_valid``         core   hold         -135.43    -0.25    -135.69    -0.20
``gnt_ready``         core   setup        +403.84    +0.16    +547.63    +0.12
``gnt_ready``         core   hold         -152.13    -0.25    -136.36    -0.19
``scan_in[0]``        core   setup        +756.24    +0.18    +809.45    +0.13
``scan_in[0]``        core   hold         -138.42    -0.26    -135.74    -0.20
``cxl_rsp_valid``     mem    setup        +296.02    +0.19    +405.79    +0.14
``cxl_rsp_valid``     mem    hold         -110.97    -0.27    -99.80     -0.21
``cxl_req_ready``     mem    setup        +258.49    +0.12    +385.26    +0.10
``cxl_req_ready``     mem    hold         -103.20    -0.21    -94.31     -0.18
``ahb_hwrite``        fab    setup        +1389.27   +0.14    +1426.17   +0.08
``ahb_hwrite``        fab    hold         -54.45     -0.21    -56.13     -0.15
``ahb_haddr[4]``      fab    setup        +1149.68   +0.11    +1310.91   +0.06
``ahb_haddr[4]``      fab    hold         -59.01     -0.20    -58.20     -0.14
``pt_out[575]``       core   out, late    -120.98    -0.76    +130.58    -0.49
``pt_out[575]``       core   out, early   +549.84    -0.12    +331.82    +0.03
``gnt_valid``         core   out, late    +43.79     -0.66    +295.50    -0.43
``gnt_valid``         core   out, early   +481.84    -0.32    +280.67    +0.06
``enq_ready``         core   out, late    -225.80    -0.55    +99.11     -0.25
``enq_ready``         core   out, early   +430.99    -0.15    +260.94    +0.00
``crd_ready``         core   out, late    -66.21     -0.61    +211.11    -0.40
``crd_ready``         core   out, early   +591.53    -0.25    +354.02    -0.06
``cxl_req_valid``     mem    out, late    +77.18     -0.53    +267.59    -0.31
``cxl_req_valid``     mem    out, early   +365.49    -0.02    +206.77    +0.08
``cxl_rsp_ready``     mem    out, late    +48.59     -0.50    +254.68    -0.31
``cxl_rsp_ready``     mem    out, early   +385.54    -0.02    +219.32    -0.03
``ahb_hrdata[0]``     fab    out, late    +1053.70   -0.34    +1230.81   -0.26
``ahb_hrdata[0]``     fab    out, early   +303.10    -0.05    +159.64    +0.05
``ahb_hreadyout``     fab    out, late    +1022.89   -0.84    +1212.46   -0.46
``ahb_hreadyout``     fab    out, early   +312.91    -0.04    +163.17    +0.05
====================  =====  ===========  =========  =======  =========  =======

Every arc lies within 0.84 ps of the block's own timing, against the check's
tolerance of 2 ps. The model is a little pessimistic on clock-to-output at
SS and on hold, and a little optimistic on setup. The negative slacks are
those of budgets counted from the clock port: the block's budgets count from
the mean clock arrival at its flops, about 300 ps later for ``clk_core`` at
SS, and the block meets them there (run 13). A first trial of the model at SS
in the layout tool's own timer gave the same slacks as OpenROAD to the
hundredth of a picosecond.

5 Netlists, parasitics and constraints
======================================

Each mode was timed at SS in OpenROAD twice: once from the layout's DEF and
once from the logical netlist view, each with the SPEF view and the mode's
SDC view as written (reference pins kept), and the physical netlist was
linked in a session of its own. Every query of the SDC views matched. The
check allows 1 ps between the sides, and the figures, given below, came out
the same from both.

==================================  ===========  ===========  ===========
Figure                              func         shift        capture
==================================  ===========  ===========  ===========
instances, layout and physical      372,651      372,651      372,651
instances, logical netlist          158,494      158,494      158,494
drivers without parasitics          64           64           64
clk_core setup, hold                +33.84,      +310.40,     +33.08,
                                    +25.07 ps    +44.54 ps    +25.07 ps
clk_mem setup, hold                 +30.67,      +266.46,     +29.92,
                                    +29.29 ps    +42.46 ps    +29.29 ps
clk_fab setup, hold                 +929.97,     +1,030.86,   +1,030.86,
                                    +43.98 ps    +43.98 ps    +43.98 ps
clk_scan setup, hold                (none)       +6,155.06,   +6,442.47,
                                                 +25.07 ps    +48.43 ps
==================================  ===========  ===========  ===========

The 64 drivers without parasitics are read-data outputs of the register
files that drive no load (nine bits of each queue-state bank and 28 of the
class-bucket bank). Sign-off's own figures of run 13 (func at SS +32.0 ps,
capture +31.3 ps) come from its own extraction, not from the SPEF view.

While the check was being written, the block side ran in the layout tool's
timer on the database. Its slacks differed from OpenROAD's on the netlist by
up to 21 ps in shift (clk_core +289.27 against +310.40 ps, clk_mem +245.56
against +266.46 ps), and by 14 ps on the worst ``clk_fab`` path in func, at
the arcs of complex gates such as ``OA332x1_ASAP7_75t_R`` (76.5 against 69.3
ps). The difference is one of the two timers, not of the views, so the check
now reads the DEF into the same timer as the netlist, and both sides agree
exactly.

6 Sign-off's comparison
=======================

With the abstract and both models committed under ``views/`` and listed as
``[[rebuilt]]`` views, sign-off compared them with the views just built:

.. code-block:: text

   signoff run signoff/copperhead_sch.toml --only rebuilt --out build/so_rebuilt -j 1
   PASS  rebuilt      3 of 3 items passed, 4 s

7 Bad inputs
============

``tests/views_check/bad_views.py`` writes three view folders, each with one
fault and links to the good views otherwise. The check was run on each:

.. code-block:: text

   python3 tests/views_check/bad_views.py build/flow/views build/views_bad
   make views-check VIEW_STAGE=route VIEWS_CHECKED=build/views_bad/missing VIEW_CHECK=build/flow/views_check_missing
   make views-check VIEW_STAGE=route VIEWS_CHECKED=build/views_bad/arc VIEW_CHECK=build/flow/views_check_arc
   make views-check VIEW_STAGE=route VIEWS_CHECKED=build/views_bad/netlist VIEW_CHECK=build/flow/views_check_netlist

The results are given below.

============================================  =========================================
Fault                                         Result
============================================  =========================================
FF model left out                             make exit 2 at the first step:
                                              ``missing or empty:
                                              copperhead_sch_fast.lib``
setup table of ``enq_valid`` in the SS        make exit 2 after the arcs: the SS setup
model 5 ps longer in every entry              of ``enq_valid`` 4.84 ps off, the other
                                              63 arcs as before
input buffer of ``ahb_hsize[0]`` left out     make exit 2 after the netlist sessions:
of the logical netlist                        158,493 logical instances against
                                              158,494 in every mode, and the func
                                              setup of clk_fab 2.47 ps off
============================================  =========================================

.. code-block:: text

   views check: slow  enq_valid              setup   block    354.07 ps  model    349.23 ps  difference   -4.84 ps  FAIL
   views check: 64 arcs, largest difference 4.84 ps, tolerance 2.0 ps, 1 beyond
   VIEWS CHECK FAIL
   views check: logical netlist instances    netlist 158493  layout 158494  FAIL
   views check: func     clk_fab   setup layout 929.97 ps  netlist 932.44 ps  difference   +2.47 ps  FAIL

The slack comparison allowed 2% of the period while the check was written,
when the two sides were read by different timers. The netlist fault moved
the slack of clk_fab by 2.47 ps, which that bound would have passed, so the
bound is now 1 ps. The comparison of this run with the netlist fault, and
that of the good views run again on their session outputs, already used
1 ps. The timer's warnings on SPEF nets that the netlist lacks
are not read by the check.

8 Not checked
=============

Only 16 ports of 1,709 were compared arc by arc, one or two of each
interface and clock, and only at the input slew and load that the SDC gives
(the driver ``BUFx4_ASAP7_75t_R`` and 4 fF). The models hold the functional
mode alone, and leave out the exceptions that name an end point, so the
path from ``rst_fab_n`` to ``ahb_hreadyout`` and ``ahb_hresp`` is a timed arc
in them. The netlists and SDC views were timed at SS only, and the SPEF is
the layout tool's extraction, which sign-off does not use. The GDS was
compared with the abstract only, not checked for DRC or LVS here. The views
come from the layout of run 13, which is not signed off, and the next layout
run changes the outline, so every figure above will be replaced when the
views are written from the final layout.

9 Read-back on the views of run 15
==================================

The views now committed come from the layout of run 15 (commit fc7ea48,
after the ECO stage, on the outline of RTL freeze), and the read-back was
repeated on them without a change to the check. The abstract and both models
in the views folder read were the committed files, byte for byte. The build
folder (``$RUN15`` below) held links to that layout and its views, and the
target ran on one core:

.. code-block:: text

   make views-check THREADS=1 BUILD=$RUN15 VIEWS_CHECKED=$RUN15/views    21 minutes

Every step passed:

.. code-block:: text

   views check: 10 views present in .../views
   views check: GDS top copperhead_sch, 335.232 x 211.140 um as the LEF, 1711 pins labelled on their LEF shapes, 316 cells
   views check: slow  crd_ready              out_max block    -83.87 ps  model    -84.60 ps  difference   -0.73 ps  pass
   views check: 64 arcs, largest difference 0.73 ps, tolerance 2.0 ps, 0 beyond
   VIEWS CHECK PASS

The 64 arcs lie within 0.73 ps of the block's own timing, the largest being
the clock-to-output of ``crd_ready`` at SS. The netlists, SPEF and SDC views
gave the figures below at SS in OpenROAD, the same on the netlist and on the
layout's DEF in every mode.

==================================  ===========  ===========  ===========
Figure                              func         shift        capture
==================================  ===========  ===========  ===========
instances, layout and physical      384,746      384,746      384,746
instances, logical netlist          161,518      161,518      161,518
drivers without parasitics          64           64           64
clk_core setup, hold                +60.18,      +329.53,     +60.18,
                                    +30.65 ps    +47.33 ps    +30.65 ps
clk_mem setup, hold                 +37.76,      +261.68,     +37.03,
                                    +46.59 ps    +55.07 ps    +46.59 ps
clk_fab setup, hold                 +871.20,     +1,030.17,   +1,030.17,
                                    +50.62 ps    +71.75 ps    +71.75 ps
clk_scan setup, hold                (none)       +6,134.36,   +6,442.26,
                                                 +30.65 ps    +50.62 ps
==================================  ===========  ===========  ===========

These slacks are the open timer's on the SPEF view, not sign-off's, and no
whole sign-off has run on this layout. What section 8 lists as not checked
holds here as well, and the 64 drivers without parasitics were counted, not
named again.
